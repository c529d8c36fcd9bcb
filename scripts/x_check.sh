#!/bin/bash
# Usage: scripts/x_check.sh [+float=INPUT] [rtl/FILE.v=REPLACEMENT.v]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/x_check}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL x check: $*"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
  || fail "cannot read the file list of design.json"

# A replacement file stands in for one RTL file, to show the check failing
plusargs=()
for arg in "$@"; do
  if [[ $arg == rtl/*=* ]]; then
    files=$(echo " $files " | sed "s# ${arg%%=*} # ${arg#*=} #")
    echo "x check: ${arg%%=*} replaced by ${arg#*=}"
  else
    plusargs+=("$arg")
  fi
done

# BUILD
cd "$root" || fail "no $root"
iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$work/x_check.vvp" \
  scripts/x_check_tb.v $files tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/build.log" 2>&1 \
  || fail "Icarus build failed, see $work/build.log"

# RUN
vvp -n "$work/x_check.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q "^PASS x check" "$work/run.log" || exit 1
