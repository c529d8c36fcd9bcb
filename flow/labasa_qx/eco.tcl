source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/stage.tcl
set start_db $build_dir/5_route.odb
if {[info exists ::env(ECO_START)]} {
  set start_db [file normalize $::env(ECO_START)]
}
set stage 5_2_eco
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}

load_stage $start_db
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted from the routed wires, with the kit's via resistances, and read
# for both corners. The corners' RC spread of 12% is left to the margins.
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  global report_dir build_dir
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
# PASSES
# Each pass repairs on the routes of the one before and routes afresh, so a
# second pass mends what the first pass's new routes broke.
set passes 2
if {[info exists ::env(ECO_PASSES)]} {
  set passes $::env(ECO_PASSES)
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set pass 1} {$pass <= $passes} {incr pass} {
  extract_routed ${stage}_pass${pass}
  report_slack ${stage}_pass${pass}
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_pass${pass}.electrical.rpt

  # Cells as they stand, to count what the pass changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers

  # CLOCK PIN SLEW
  # A register hung on an upper tree net far from its driver gets a buffer
  # of its own beside it. The limit of 0.18 ns at the slow corner keeps the
  # typical corner under sign-off's 150 ps, which 0.2 ns did not (r07).
  set clock_fixes 0
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= 0.18} continue
    lassign [$inst getLocation] x y
    set name clk_fix_${pass}_$clock_fixes
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    puts [format "clock pin %s: slew %.3f ns, buffered" [get_full_name $pin] $slew]
    incr clock_fixes
  }

  # REPAIRS
  # Buffers that hold ports or were placed for slew are kept.
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -setup_margin 0.03 -skip_buffer_removal -repair_tns 100 -max_passes 8
  repair_timing -hold -hold_margin 0.04 -allow_setup_violations -skip_buffer_removal

  # PORT BUFFERS
  # Ports that meet logic directly get a buffer of their own, once.
  if {$pass == 1} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  }
  detailed_placement
  check_placement -verbose

  # ROUTES
  # An incremental detailed route on this block did not converge (580,000
  # violations after two passes), so every signal and clock net is routed
  # again on the repaired netlist, with the settings of the route stage.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO pass $pass: $changed cells new, moved or resized, $clock_fixes clock pins buffered"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  file delete $report_dir/$stage.congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/$stage.congestion.rpt
  if {[file exists $report_dir/$stage.congestion.rpt] && [regexp {overflow:[1-9]} [exec cat $report_dir/$stage.congestion.rpt]]} {
    error "global route overflows, see $report_dir/$stage.congestion.rpt"
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement

  # ROUTE AND ANTENNAS
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_in_detail $stage $fill_cells
}
global_connect
write_stage $stage
write_def $build_dir/$stage.def

# RESULT
extract_routed ${stage}_after
report_slack ${stage}_after
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_after.electrical.rpt
