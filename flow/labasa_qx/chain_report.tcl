# CHAIN REPORT AFTER A METAL CHANGE
# The chains as the patched database has them, in the form of placement's
# report (flow/lib/scan.tcl): each chain keeps its clock and its first and
# last flop, and its length is counted again, so that flops which the
# change stitches in count. A chain that no longer runs from its scan_in to
# its scan_out port, or that begins or ends elsewhere, stops the stage.
source [file join [file dirname [info script]] .. lib chains.tcl]

foreach name {CHAIN_DB CHAIN_REPORT_IN CHAIN_REPORT_OUT} {
  if {![info exists ::env($name)]} {
    puts "chain report: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHAIN_DB)]} {
  puts "chain report: no database $::env(CHAIN_DB)"
  exit 1
}
if {[catch {read_chain_report $::env(CHAIN_REPORT_IN)} placed]} {
  puts "chain report: $placed"
  exit 1
}
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

set lines {}
foreach index [lsort -integer [dict keys $placed]] {
  set chain [trace_scan_chain $block $index]
  if {![dict get $chain ok]} {
    puts "chain report: chain $index is broken: [dict get $chain why]"
    exit 1
  }
  set flops [dict get $chain flops]
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  set was [dict get $placed $index]
  if {$first ne [dict get $was first] || $last ne [dict get $was last]} {
    puts "chain report: chain $index runs from $first to $last, placement's from [dict get $was first] to [dict get $was last]"
    exit 1
  }
  lappend lines "chain $index [dict get $was clock] [llength $flops] $first $last"
  foreach inst $flops next [lrange $flops 1 end] {
    if {[string match *.stage1* [$inst getName]]} {
      lappend lines "  [$inst getName] -> [expr {$next eq {} ? {scan_out} : [$next getName]}]"
    }
  }
  puts "chain report: chain $index [llength $flops] flops, [expr {[llength $flops] - [dict get $was length]}] more than at placement"
}
set stream [open $::env(CHAIN_REPORT_OUT) w]
puts $stream [join $lines \n]
close $stream
puts "chain report: wrote $::env(CHAIN_REPORT_OUT)"
