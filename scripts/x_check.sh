#!/bin/bash
# Usage: [XCHECK_DESIGN=FILE.json] scripts/x_check.sh [+float=INPUT] [FILE.v=REPLACEMENT.v]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/x_check}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL x check: $*"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"

# DESIGN FILE
# A level with patched sources names them in its own design file. A
# relative path is taken from the repository root, as the listed files are.
design=${XCHECK_DESIGN:-design.json}
[[ $design == /* ]] || design=$root/$design
[ -r "$design" ] || fail "no design file $design"
[ -z "${XCHECK_DESIGN:-}" ] || echo "x check: files from $design"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the file list of $design"
[ -n "$files" ] || fail "$design lists no files"
for file in $files; do
  [[ $file == /* ]] || file=$root/$file
  [ -r "$file" ] || fail "$design lists $file, which is missing"
done

# A replacement file stands in for one listed file, to show the check failing
plusargs=()
for arg in "$@"; do
  if [[ $arg == *.v=* ]]; then
    [[ " $files " == *" ${arg%%=*} "* ]] || fail "${arg%%=*} is not in the file list of $design"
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
