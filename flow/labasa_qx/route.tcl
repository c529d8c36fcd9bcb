source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir [file normalize $::env(STAGE_DIR)]
  set report_dir $build_dir/reports
  file mkdir $report_dir
}
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

load_stage $build_dir/4_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc report_slack {stage} {
  global report_dir
  set file [open $report_dir/$stage.slack.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $file
  puts "$stage: [exec cat $report_dir/$stage.slack.rpt]"
}

# GLOBAL ROUTE
# Metal2 is kept sparse because the detailed router slows most there, and
# the upper layers keep some room for the detailed router's detours.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# A congested route is judged here, not after the detailed router has run.
# A trial run may leave a small overflow to the detailed router.
set overflow_limit 0
if {[info exists ::env(OVERFLOW_LIMIT)]} {
  set overflow_limit $::env(OVERFLOW_LIMIT)
}
proc route_globally {name} {
  global report_dir overflow_limit
  set start [clock seconds]
  file delete $report_dir/$name.congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/$name.congestion.rpt
  set overflow 0
  set congested 0
  if {[file exists $report_dir/$name.congestion.rpt]} {
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $report_dir/$name.congestion.rpt]] {
      incr overflow $amount
      incr congested
    }
  }
  puts "global route $name: [expr {[clock seconds] - $start}] s, overflow $overflow in $congested gcells"
  if {$overflow > $overflow_limit} {
    error "global route overflows ($overflow in $congested gcells), see $report_dir/$name.congestion.rpt"
  }
  estimate_parasitics -global_routing
}

route_globally 5_1_grt
report_setup 5_1_grt
report_slack 5_1_grt

# REPAIR ON ROUTED WIRES
# Nets between the two channels of the east column detour round the spill
# banks, up to three times their placement estimate, and routed wires cost
# the fit datapath about 0.8 ns of setup (run r05). Slew, load and setup are
# therefore repaired on global-route parasitics, and hold again after them.
# Each round routes the whole block afresh, which takes half a minute, since
# repair_design on incremental routes made no progress in ten minutes. The
# margins of 20% cover sign-off's maximum RC, 12% over the nominal rules.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin 0.02 -allow_setup_violations
detailed_placement
route_globally 5_1_grt_repair
report_slack 5_1_grt_repair

# A second round catches misses that the rerouted nets leave
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.02 -allow_setup_violations
detailed_placement
route_globally 5_1_grt_final
report_setup 5_1_grt_final
report_slack 5_1_grt_final
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_1_grt_final.electrical.rpt
write_stage 5_1_grt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $report_dir/5_1_grt.antenna.rpt
detailed_placement
check_placement -verbose

# FILL
# Plain fill only, because decap cells break M1.b on this kit.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
proc route_in_detail {} {
  global report_dir
  set start [clock seconds]
  detailed_route \
    -output_drc $report_dir/5_route.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  puts "detailed route: [expr {[clock seconds] - $start}] s"
}
route_in_detail

# ANTENNAS ON ROUTED WIRES
# Detailed routes leave the guides, and r05 ended with 37 nets over the
# antenna ratio. Diodes go in where the fill is taken out, and the changed
# nets are routed again, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/5_route.antenna.rpt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_in_detail
}
global_connect

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_stage 5_route
write_def $build_dir/5_route.def
