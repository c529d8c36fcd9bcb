source [file join [file dirname [info script]] .. flow labasa_qx setup.tcl]
source $root/flow/lib/openroad.tcl

# CLOCK PIN SLEW, BY THE NET THAT FEEDS THE PIN
# A report, not a check: sign-off judges the clock pin slew. This lists the
# slowest register and SRAM clock pins at the typical corner, the net each
# hangs on and its driver, and separates pins on a leaf buffer's net from
# pins the tree builder hung on a branch net (driver not clkbuf_leaf_*),
# with each pin's distance from its driver (cell origins, Manhattan).
set database [file normalize $::env(CHECK_DB)]
# Parasitics come from CHECK_SPEF when set, else are estimated from
# placement (a tree stage's database).
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [file normalize $::env(CHECK_SPEF)]
}
set corner typ
set count 20
if {[info exists ::env(CHECK_COUNT)]} { set count $::env(CHECK_COUNT) }

suppress_message STA 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
if {$spef ne ""} {
  read_spef $spef
  puts "clock pins: parasitics extracted from $spef"
} else {
  set_parasitics_model
  estimate_parasitics -placement
  puts "clock pins: parasitics estimated from placement"
}

set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[get_full_name $pin] has no net" }
  set driver "(port)"
  set distance 0.0
  lassign [[$iterm getInst] getLocation] x y
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
      lassign [[$other getInst] getLocation] dx dy
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { error "[get_full_name $pin] has no slew" }
  lappend rows [list $slew [get_full_name $pin] [$net getName] $driver [llength [$net getITerms]] $distance]
}
if {[llength $rows] < 8000} { error "found [llength $rows] clock pins, expected over 8,000" }
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock pins %-7s %-45s %-36s %-30s %-4s %s" "slew ns" pin net driver pins "from driver (um)"]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts [format "clock pins %.4f  %-45s %-36s %-30s %-4d %.0f" {*}$row]
}
foreach kind {leaf branch} { set n($kind) 0; set sum($kind) 0.0; set top($kind) 0.0 }
foreach row $rows {
  set kind [expr {[string match clkbuf_leaf_* [lindex $row 3]] ? "leaf" : "branch"}]
  incr n($kind)
  set sum($kind) [expr {$sum($kind) + [lindex $row 0]}]
  set top($kind) [expr {max($top($kind), [lindex $row 0])}]
}
foreach kind {leaf branch} {
  if {$n($kind)} {
    puts [format "clock pins on a %s net: %d, mean %.1f ps, worst %.1f ps" $kind $n($kind) \
      [expr {1000.0 * $sum($kind) / $n($kind)}] [expr {1000.0 * $top($kind)}]]
  }
}
