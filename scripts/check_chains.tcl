# CHAIN CHECK
# Every functional flop of a level's database on one of the eight chains
# that the chain report lists, each traced from its scan_out port back to
# its scan_in port at the report's length. Spare flops are functional once
# the level's edit list takes them; the others must stay off the chains.
#   CHECK_DB           the database
#   CHECK_SCAN_CHAINS  the chain report whose lengths the scan shift uses
#   CHECK_SPARE_EDITS  the edit list of a level changed in metal (optional;
#                      when given, the file must exist)
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/chains.tcl
set listed 6 ;# names shown in a failing verdict

proc fail {message} {
  puts "FAIL chain check: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CHECK_DB)]} {
  fail "no database $::env(CHECK_DB)"
}
if {[catch {read_chain_report $::env(CHECK_SCAN_CHAINS)} report]} {
  fail $report
}
set taken {}
set edits ""
if {[info exists ::env(CHECK_SPARE_EDITS)] && $::env(CHECK_SPARE_EDITS) ne ""} {
  set edits $::env(CHECK_SPARE_EDITS)
  if {[catch {edit_list_takes $edits} taken]} {
    fail $taken
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL: $text"
}

# FLOPS
set functional [dict create]
set spares [dict create]
set taken_flops 0
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    if {[spare_flop_name $name] && $name ni $taken} {
      dict set spares $name 1
    } else {
      dict set functional $name 1
      if {[spare_flop_name $name]} {
        incr taken_flops
      }
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain $name
  }
}
if {[llength $plain]} {
  fault "[llength $plain] flops without scan: [lrange $plain 0 [expr {$listed - 1}]]"
}

# CHAINS
set indices [lsort -integer [dict keys $report]]
if {$indices ne {0 1 2 3 4 5 6 7}} {
  fault "the chain report lists chains {$indices}, not 0 to 7"
}
set on_chain [dict create]
foreach index $indices {
  set chain [trace_scan_chain $block $index]
  set length [llength [dict get $chain flops]]
  set want [dict get $report $index length]
  if {![dict get $chain ok]} {
    fault "chain $index is broken after $length flops from scan_out\[$index\]: [dict get $chain why]"
    continue
  }
  if {$length != $want} {
    fault "chain $index has $length flops, the chain report $want"
  } else {
    puts "pass: chain $index from scan_in\[$index\] to scan_out\[$index\], $length flops as the report lists"
  }
  foreach inst [dict get $chain flops] {
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fault "$name is on chain [dict get $on_chain $name] and on chain $index"
    }
    dict set on_chain $name $index
  }
}

# COVER
set off {}
dict for {name _} $functional {
  if {![dict exists $on_chain $name]} {
    lappend off $name
  }
}
set stitched_spares {}
dict for {name _} $spares {
  if {[dict exists $on_chain $name]} {
    lappend stitched_spares $name
  }
}
set on [expr {[dict size $functional] - [llength $off]}]
if {[llength $off]} {
  fault "[llength $off] functional flops off the chains: [lrange [lsort $off] 0 [expr {$listed - 1}]]"
}
if {[llength $stitched_spares]} {
  fault "[llength $stitched_spares] untaken spare flops on a chain: [lrange [lsort $stitched_spares] 0 [expr {$listed - 1}]]"
}
set summary "$on of [dict size $functional] functional flops on chains ($taken_flops taken spares among the\
  [dict size $functional]), [dict size $spares] untaken spare flops off them"
if {$edits ne ""} {
  append summary ", as [file tail $edits] takes"
} else {
  append summary ", no edit list"
}
if {[llength $faults]} {
  fail "[join $faults {; }] ($summary)"
}
puts "PASS chain check: $summary"
