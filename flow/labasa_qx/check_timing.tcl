source [file join [file dirname [info script]] setup.tcl]

# ONE MODE AND CORNER
# Loaded as sign-off loads them: this corner's Liberty only, the layout, the
# corner's parasitics before and after the mode's SDC, clocks propagated,
# on-chip variation, recovery, removal and clock gating checks.
set database [file normalize $::env(CHECK_DB)]
set spef [file normalize $::env(CHECK_SPEF)]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out [file normalize $::env(CHECK_OUT)]

suppress_message STA 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_dir/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# SLACK
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc violators {delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0] {
    if {[get_property $path slack] < 0} { incr count }
  }
  return $count
}
set file [open $out w]
puts $file "setup $mode $corner [worst max] [violators max]"
puts $file "hold $mode $corner [worst min] [violators min]"

# ELECTRICAL
# Antenna diodes count as load but not as fanout.
report_check_types -max_slew -max_capacitance -violators > $out.electrical
set slews 0
set loads 0
set section ""
foreach line [split [exec cat $out.electrical] \n] {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section load }
  if {[string match "*VIOLATED*" $line]} {
    if {$section eq "slew"} { incr slews } elseif {$section eq "load"} { incr loads } else {
      error "unparsed violation line: $line"
    }
  }
}
puts $file "slew $mode $corner $slews"
puts $file "load $mode $corner $loads"
close $file
puts [exec cat $out]
