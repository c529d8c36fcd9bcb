source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/stage.tcl

# The metal-only level finishes its own patched database
set start_db $build_dir/5_2_eco.odb
if {[info exists ::env(FINISH_START)]} {
  set start_db $::env(FINISH_START)
}
load_stage $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FINAL VIEWS
# Written before extraction, and sign-off extracts on its own.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final_pg.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# CHECKS
check_placement -verbose
check_antennas -report_file $report_dir/6_final.antenna.rpt
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
puts "unplaced instances: $unplaced"

# TIMING
# The flow's own check of the final database, timed as sign-off times it.
extract_database $build_dir/6_final.odb $build_dir/6_final
check_database $build_dir/6_final.odb $build_dir/6_final 6_final
