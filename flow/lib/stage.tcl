# STAGE FOLDER AND THREADS
# A run outside the main build names its folder and thread count.
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir [file normalize $::env(STAGE_DIR)]
  set report_dir $build_dir/reports
  file mkdir $report_dir
}
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Worst setup and hold slack at both corners, into NAME.slack.rpt
proc report_slack {name} {
  global report_dir
  set file [open $report_dir/$name.slack.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $file
  puts "$name: [exec cat $report_dir/$name.slack.rpt]"
}

# DETAILED ROUTE WITH ANTENNA ROUNDS
# Detailed routes leave the guides, and r05 ended with 37 nets over the
# antenna ratio. Diodes go in where the fill is taken out, and the changed
# nets are routed again, for at most three rounds.
proc route_in_detail {name fill_cells} {
  global report_dir
  for {set round 0} {$round <= 3} {incr round} {
    if {$round > 0} {
      set violations [check_antennas -report_file $report_dir/$name.antenna.rpt]
      puts "antenna round $round: $violations nets over the ratio"
      if {$violations == 0} break
      remove_fillers
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
      detailed_placement
      filler_placement $fill_cells
      global_connect
      check_placement -verbose
    }
    set start [clock seconds]
    detailed_route -output_drc $report_dir/$name.drc.rpt -droute_end_iter 64 -verbose 1
    puts "detailed route: [expr {[clock seconds] - $start}] s"
  }
}

# EXTRACTION AND THE FLOW'S OWN CHECK
# The database is extracted in a session of its own, since extraction in a
# routing session rewrites every wire, and each mode and corner is then
# timed in a session of its own with that corner's parasitics, as sign-off
# times them. The figures land in NAME.check.rpt, one line each.
proc extract_database {database prefix} {
  global flow_dir threads
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$prefix THREADS=$threads \
    openroad -no_init -exit $flow_dir/extract.tcl > $prefix.extract.log 2>@1
}

proc check_database {database prefix name} {
  global flow_dir report_dir root
  set jobs {}
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set out $report_dir/$name.$mode.$corner
      file delete $out
      lappend jobs "CHECK_DB=$database CHECK_SPEF=${prefix}_$corner.spef CHECK_MODE=$mode CHECK_CORNER=$corner\
        CHECK_OUT=$out openroad -no_init -exit $flow_dir/check_timing.tcl > $out.log 2>&1 &"
    }
  }
  lappend jobs "CHECK_DB=$database CHECK_SPEF_SLOW=${prefix}_slow.spef CHECK_SPEF_FAST=${prefix}_fast.spef\
    openroad -no_init -exit $root/scripts/clock_skew.tcl > $report_dir/$name.skew.log 2>&1 &"
  exec bash -c "[join $jobs "\n"]\nwait"

  set lines {}
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set out $report_dir/$name.$mode.$corner
      if {![file exists $out]} {
        error "no timing check for $mode at $corner, see $out.log"
      }
      lappend lines {*}[split [string trim [exec cat $out]] \n]
    }
  }
  foreach line [split [exec cat $report_dir/$name.skew.log] \n] {
    if {[regexp {^(crossing|sram pin|PASS|FAIL)} $line]} { lappend lines "skew $line" }
  }
  set file [open $report_dir/$name.check.rpt w]
  puts $file [join $lines \n]
  close $file
  puts "$name:\n[join $lines \n]"
  return $lines
}
