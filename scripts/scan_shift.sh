#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/labasa_qx/3_place.odb}
report=${2:-$root/build/labasa_qx/reports/scan_chains.rpt}
work=${SCAN_WORK:-$root/build/checks/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
database=$(realpath "$database")
[ -f "$report" ] || fail "no chain report $report"
mkdir -p "$work" || fail "cannot create $work"

# CHAIN LENGTHS
# Every line of the report must be a chain or a synchronizer note.
declare -a lengths
while IFS= read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ (clk_core|clk_cfg)\ ([0-9]+)\ [^\ ]+\ [^\ ]+$ ]]; then
    index=${BASH_REMATCH[1]}
    [ -z "${lengths[$index]:-}" ] || fail "chain $index listed twice in $report"
    lengths[$index]=${BASH_REMATCH[3]}
  elif [[ ! $line =~ ^\ \ [^\ ]+\ -\>\ [^\ ]+$ ]]; then
    fail "unparsed line in $report: $line"
  fi
done < "$report"
plusargs=()
for index in 0 1 2 3 4 5 6 7; do
  [ -n "${lengths[$index]:-}" ] || fail "chain $index missing from $report"
  plusargs+=("+length$index=${lengths[$index]}")
done
[ ${#lengths[@]} -eq 8 ] || fail "${#lengths[@]} chains in $report, expected 8"
echo "chains: ${lengths[*]}"

# NETLIST
# An instance that shares its name with a net is illegal Verilog, and
# insert_buffer can leave such pairs: the copy written here renames them.
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set name [\$inst getName]
  if {[\$block findNet \$name] ne "NULL"} {
    \$inst rename \${name}_cell
  }
}
write_verilog $work/netlist.v
TCL
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "netlist not written, see $work/write_netlist.log"
grep -q "^module labasa_qx" "$work/netlist.v" || fail "no labasa_qx in $work/netlist.v"

# CELL MODELS
# Cells come from Liberty functions, the clock gate from its own model, and
# the SRAMs are empty shells since no chain passes through them.
macro_libs=""
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  macro_libs="$macro_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib"
done
yosys -q -l "$work/models.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $macro_libs
  write_verilog -noattr -blackboxes $work/macros.v" > /dev/null 2>&1 \
  || fail "cell models not written, see $work/models.log"

# BUILD
rm -rf "$work/obj"
verilator --binary --timing -j 2 --x-initial unique --Mdir "$work/obj" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  "$root/scripts/scan_shift_tb.v" "$work/netlist.v" "$work/cells.v" "$work/macros.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" > "$work/build.log" 2>&1 \
  || fail "Verilator build failed, see $work/build.log"

# SHIFT
# Flops start from random values, so a stuck chain cannot pass on zeros.
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q "^PASS scan shift" "$work/run.log" || fail "no verdict in $work/run.log"
echo "PASS scan shift: $database"
