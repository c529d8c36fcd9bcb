source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/stage.tcl

# HAND-OFF VIEWS
# One corner a session. The views are written without the SDC's driving
# cell, which would otherwise count into every arc at the top.
if {[info exists ::env(VIEW)]} {
  set view $::env(VIEW)
  if {$view eq "lef"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
  }
  foreach lib [corner_libs $view] {
    read_liberty $lib
  }
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_drive 0 [all_inputs]
  read_spef $build_dir/5_2_eco_after.spef
  write_spef $build_dir/${design}_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
  exit
}

load_stage $build_dir/5_2_eco.odb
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
# Our own look at the routed block, on the parasitics that the ECO stage
# extracted from these same wires.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_eco_after.spef
}
report_setup 6_final
report_slack 6_final
report_check_types -max_slew -max_fanout -max_capacitance -violators > $report_dir/6_final.electrical.rpt
report_clock_skew -digits 3 > $report_dir/6_final.skew.rpt
