set root [file normalize [file join [file dirname [info script]] ..]]
set design labasa_qx
set instance u_block
set corners {slow fast}
set report [open $::env(READBACK_REPORT) w]
proc record {line} {
  puts $::report $line
  puts $line
}

# VIEWS
foreach file [list $::env(READBACK_LEF) $::env(READBACK_SLOW) $::env(READBACK_FAST)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "readback: $file is missing or empty"
  }
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(READBACK_LEF)
define_corners {*}$corners
array set liberty [list slow $::env(READBACK_SLOW) fast $::env(READBACK_FAST)]
foreach corner $corners {
  read_liberty -corner $corner $liberty($corner)
}
read_verilog $root/tests/cases/readback/top.v
link_design readback_top

# PINS
# The LEF master, each corner's cell and the top's wiring must name the same
# pins, supplies aside.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "readback: the LEF holds no $design"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
set cells [get_lib_cells */$design]
if {[llength $cells] != [llength $corners]} {
  error "readback: [llength $cells] Liberty cells $design for [llength $corners] corners"
}
foreach cell $cells {
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] in {power ground}} continue
    lappend lib_pins [get_property $port name]
  }
  set buses [lsort -unique [lmap pin $lib_pins { if {![regexp {^(.*)\[\d+\]$} $pin -> bus]} continue; set bus }]]
  set lib_pins [lsort [lmap pin $lib_pins { if {$pin in $buses} continue; set pin }]]
  if {$lib_pins ne $lef_pins} {
    set odd [lmap pin [concat $lib_pins $lef_pins] { if {$pin in $lib_pins && $pin in $lef_pins} continue; set pin }]
    error "readback: [get_full_name $cell] and the LEF differ in [lrange [lsort -unique $odd] 0 9]"
  }
}
set wired 0
foreach pin [get_pins $instance/*] {
  if {[get_property $pin direction] in {power ground}} continue
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    error "readback: $instance/[get_property $pin lib_pin_name] is not wired"
  }
  incr wired
}
if {$wired != [llength $lef_pins]} {
  error "readback: $wired pins wired for [llength $lef_pins] in the LEF"
}
record "pins: [llength $lef_pins] in the LEF, in both Liberty corners and wired at the top"

# CLOCK LATENCY THROUGH THE MODEL
# Read from the min and max clock tree path arcs of each corner's model.
proc tree_latency {file clock side} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arc {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  set at [string first "pin(\"$clock\")" $text]
  if {$at < 0 || ![regexp -start $at [string map [list SIDE $side] $arc] $text -> value]} {
    error "readback: no ${side}_clock_tree_path arc on $clock in $file"
  }
  return $value
}
# The mean register arrival of each corner, from the session that wrote
# the view, is what the SoC balances to.
foreach file $::env(READBACK_LATENCY) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line clock corner value
    set mean($corner,$clock) $value
  }
  close $channel
}
source $root/tests/cases/readback/top.sdc
record ""
record [format "%-8s %-10s %12s %12s %14s" corner clock tree_min tree_max mean_register]
foreach corner $corners {
  foreach clock {clk_core clk_cfg} {
    if {![info exists mean($corner,$clock)]} {
      error "readback: no mean arrival of $clock at the $corner corner"
    }
    set low [tree_latency $liberty($corner) $clock min]
    set high [tree_latency $liberty($corner) $clock max]
    record [format "%-8s %-10s %12.3f %12.3f %14.3f" $corner $clock $low $high $mean($corner,$clock)]
  }
}
report_clock_latency -include_internal_latency -digits 3

# PORT TIMING
# Launch and capture in the SoC sit at the block's mean register arrival.
record ""
record [format "%-8s %-6s %-34s %10s %10s %7s" corner check group worst_ns endpoint paths]
set checked 0
foreach corner $corners {
  set_port_budgets $mean($corner,clk_core) $mean($corner,clk_cfg)
  foreach {side check} {max setup min hold} {
    foreach {group from to} [list \
      "inputs to block pins" [all_inputs -no_clocks] [get_pins -quiet $instance/*] \
      "block pins to outputs" [get_pins -quiet $instance/*] [all_outputs]] {
      set ends [find_timing_paths -corner $corner -path_delay $side -from $from -to $to -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "readback: no $check path from $group at the $corner corner"
      }
      set worst [lindex $ends 0]
      record [format "%-8s %-6s %-34s %10.3f %10s %7d" $corner $check $group [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] [llength $ends]]
      incr checked [llength $ends]
    }
    report_checks -corner $corner -path_delay $side -to [get_pins $instance/*] -format full_clock_expanded -digits 3
    report_checks -corner $corner -path_delay $side -from [get_pins $instance/*] -to [all_outputs] -format full_clock_expanded -digits 3
  }
}
record ""
record "readback: $checked port paths timed through the model at [llength $corners] corners"
close $report
