#!/bin/sh
# Builds and runs the pixel_in and front_end unit benches with Verilator.
set -e
cd "$(dirname "$0")/../.."
out=build/fe
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module pixel_in_tb -Mdir $out/pixel_in_tb \
  tests/unit/pixel_in_tb.v rtl/pixel_in.v > $out/pixel_in_tb.log 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL --top-module front_end_tb -Mdir $out/front_end_tb \
  tests/unit/front_end_tb.v rtl/pixel_in.v rtl/front_end.v rtl/tile_minmax.v rtl/threshold.v \
  rtl/sram_1p_512x64.v rtl/sram_2p_512x16.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $out/front_end_tb.log 2>&1
python3 tests/unit/front_end_cases.py $out/cases > /dev/null

status=0
run() {
  result=$("$@" | grep "^BENCH" | tail -1)
  echo "$result: $*"
  [ "$result" = "BENCH PASS" ] || status=1
}

for args in "+seed=1" "+seed=2 +ready=100 +gap=0" "+seed=3 +ready=20 +gap=50"; do
  run $out/pixel_in_tb/Vpixel_in_tb $args
done
for args in "+seed=1" "+seed=2 +stall=0 +gap=0" "+seed=3 +stall=80 +gap=5" "+seed=4 +stall=10 +gap=60"; do
  run $out/front_end_tb/Vfront_end_tb $args
done
for case in $out/cases/*.cfg; do
  run $out/front_end_tb/Vfront_end_tb +seed=5 +case=${case%.cfg}
done
exit $status
