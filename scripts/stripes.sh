#!/bin/bash
# Usage: scripts/stripes.sh LEVEL SOURCES DESIGN_JSON CASES OUT
# The bench of SOURCES (rtl/, tb/, model/) under scripts/stripes_top.sv, on
# the workload, big640 and the stripes frames at 640 x 32 and 640 x 480.
# CASES is the bench's case folder, which it reads relative to the folder it
# runs in, so the runs go in OUT/run with the cases linked and written there.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
sources=$(cd "$2" && pwd)
design=$3
cases=$4
out=$5
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL stripes $level: $*"
  exit 1
}

cd "$root"
rm -rf "$out/run"
mkdir -p "$out/run/$cases" || fail "cannot create $out"

# CASES
for name in workload big640; do
  [ -r "$cases/$name/config.hex" ] || fail "no case $cases/$name"
  ln -s "$root/$cases/$name" "$out/run/$cases/$name"
done
for size in "640 32" "640 480"; do
  set -- $size
  python3 scripts/stripes_case.py "$sources/model" "$out/run/$cases" "stripes${1}x${2}" "$1" "$2" \
    > "$out/case_${1}x${2}.log" 2>&1 || fail "no stripes case ${1}x${2}"
done

# BUILD
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read $design"
verilator --binary --timing -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module stripes_top --Mdir "$out/obj" -o Vstripes \
  scripts/stripes_top.sv "$sources/tb/labasa_qx_tb.sv" $files \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sources/tb/models/sg13g2_slgcp_1.v" > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; fail "build"; }

# RUNS
for test in workload big640 stripes640x32 stripes640x480; do
  (cd "$out/run" && ../obj/Vstripes +test=$test > "../run_$test.log" 2>&1) &
done
wait
status=0
for test in workload big640 stripes640x32 stripes640x480; do
  grep -q "^BENCH PASS" "$out/run_$test.log" || { echo "stripes $level: $test did not pass"; status=1; }
  grep -h "STRIPES\|FIGURE" "$out/run_$test.log" | sed "s/^/$level $test: /"
done
exit $status
