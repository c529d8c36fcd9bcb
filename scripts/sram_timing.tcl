source [file join [file dirname [info script]] .. flow labasa_qx setup.tcl]

# ONE MODE AND CORNER
# Loaded as the flow's check loads them, with this corner's parasitics.
set database [file normalize $::env(CHECK_DB)]
set spef [file normalize $::env(CHECK_SPEF)]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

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
read_spef $spef

# SRAM PINS
# Worst setup and hold slack into each SRAM's pins, and setup out of its read data
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { error "no $delay path $args" }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pins [get_pins $name/*]
  puts "sram $mode $corner $name setup [worst max -to $pins] hold [worst min -to $pins] read_setup [worst max -from $pins]"
  incr count
}
if {$count != 14} {
  error "found $count SRAMs, expected 14"
}
