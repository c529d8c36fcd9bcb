source [file join [file dirname [info script]] .. flow lib spares.tcl]

proc fail {message} {
  puts "FAIL eco figures: $message"
  exit 1
}

proc open_block {path} {
  if {![file readable $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block in $path"
  }
  return [$chip getBlock]
}

# Flip-flops, latches and clock gates of the kit, and macros
proc register {master} {
  expr {[$master isBlock] || [$master isSequential] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}
}

proc clock_tree_master {master} {
  regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [$master getName]
}

# CELLS
# Fill is taken out and put back at every ECO pass, so it is counted apart
# and left out of the base's instances.
proc cells {block} {
  set cells [dict create]
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [register $master] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $cells $fill]
}

# WIRES
# A wire is compared by its count of entries and points, the sums of its
# points' coordinates and their bounding box.
proc wires {block} {
  set wires [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
      continue
    }
    $decoder begin $wire
    set points 0
    set sum_x 0
    set sum_y 0
    set box {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      incr points
      incr sum_x $x
      incr sum_y $y
      if {![llength $box]} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x_min y_min x_max y_max
        set box [list [expr {min($x, $x_min)}] [expr {min($y, $y_min)}] [expr {max($x, $x_max)}] [expr {max($y, $y_max)}]]
      }
    }
    dict set wires [$net getName] [list [$wire length] $points $sum_x $sum_y {*}$box]
  }
  return $wires
}

# CLOCK TREE
# Clock nets are those marked CLOCK and those reached from the clock ports
# through buffers, inverters, delay cells and clock gates. A cell on such a
# net is judged by its master, place, orientation and clock connections.
proc clock_nets {block} {
  set nets [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [string match clk_* [$bterm getName]]} {
      if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_tree_master [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

proc clock_cells {block nets} {
  set names [dict create]
  dict for {name -} $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  return $names
}

proc clock_signature {block nets name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return absent }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [lsort $pins]]
}

# PORTS AND PINS
proc ports {block} {
  set ports [dict create]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [list [$bterm getIoType] [$bterm getSigType]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
    dict set pins $name [lsort $shapes]
  }
  return [list $ports $pins]
}

# Ports by die edge, in order along it
proc pin_order {block} {
  set die [$block getDieArea]
  set edges [dict create west {} east {} south {} north {}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {west east} ? $y : $x}]
        dict lappend edges $edge [list $along [$bterm getName]]
      }
    }
  }
  set order {}
  dict for {edge pins} $edges {
    lappend order $edge [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
  }
  return $order
}

proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# SPARES
# A spare is judged by its master, place, orientation, placement status and
# the net on each pin. The clock pin of a spare flop must be connected. The
# net on each output is kept with the cells on it that are not spares, so
# that a cell hooked onto a tie net shows as a change of its tie cell.
proc spare_cells {block} {
  set groups [spare_groups $block]
  set names [dict create]
  dict for {group kinds} $groups {
    dict for {kind insts} $kinds {
      foreach inst $insts { dict set names [$inst getName] $inst }
    }
  }
  set spares [dict create]
  dict for {name inst} $names {
    set pins [dict create]
    set others [dict create]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        dict set pins $pin {}
        continue
      }
      dict set pins $pin [$net getName]
      if {![$iterm isOutputSignal]} continue
      set cells {}
      foreach other [$net getITerms] {
        set cell [[$other getInst] getName]
        if {![dict exists $names $cell]} { lappend cells $cell/[[$other getMTerm] getName] }
      }
      foreach bterm [$net getBTerms] { lappend cells [$bterm getName] }
      dict set others [$net getName] [lsort $cells]
    }
    dict set spares $name [dict create master [[$inst getMaster] getName] location [$inst getLocation] \
      orientation [$inst getOrient] status [$inst getPlacementStatus] pins $pins others $others]
  }
  return [list [dict size $groups] $spares]
}

proc measure {path} {
  set block [open_block $path]
  lassign [cells $block] cells fill
  set nets [clock_nets $block]
  set clock [dict create]
  dict for {name -} [clock_cells $block $nets] {
    dict set clock $name 1
  }
  lassign [ports $block] ports pins
  lassign [spare_cells $block] groups spares
  return [dict create block $block cells $cells fill $fill wires [wires $block] clock_nets $nets clock $clock \
    ports $ports pins $pins order [pin_order $block] outline [outline $block] spare_groups $groups spares $spares]
}

foreach variable {BASE_DB ECO_DB} {
  if {![info exists ::env($variable)]} {
    fail "$variable names no database"
  }
}
if {[catch {measure $::env(BASE_DB)} base]} {
  fail $base
}
if {[catch {measure $::env(ECO_DB)} eco]} {
  fail $eco
}

# CELL CHANGES
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]
set added {}
set removed {}
set resized {}
set moved {}
set registers_added {}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
    if {[lindex $cell 1]} { lappend registers_added $name }
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
    continue
  }
  set other [dict get $eco_cells $name]
  if {[lindex $cell 0] ne [lindex $other 0]} { lappend resized $name }
  if {[lrange $cell 2 4] ne [lrange $other 2 4]} { lappend moved $name }
}
set base_count [dict size $base_cells]
if {$base_count == 0} {
  fail "no instances in $::env(BASE_DB)"
}

# NET CHANGES
set base_wires [dict get $base wires]
set eco_wires [dict get $eco wires]
set rerouted 0
set clock_rerouted 0
dict for {name signature} $eco_wires {
  if {[dict exists $base_wires $name] && [dict get $base_wires $name] eq $signature} continue
  incr rerouted
  if {[dict exists [dict get $eco clock_nets] $name]} { incr clock_rerouted }
}
dict for {name signature} $base_wires {
  if {![dict exists $eco_wires $name]} { incr rerouted }
}

# CLOCK TREE CHANGES
set clock_changed {}
set sinks_changed {}
set clock_names [dict merge [dict get $base clock] [dict get $eco clock]]
dict for {name -} $clock_names {
  set before [clock_signature [dict get $base block] [dict get $base clock_nets] $name]
  set after [clock_signature [dict get $eco block] [dict get $eco clock_nets] $name]
  if {$before eq $after} continue
  lappend clock_changed $name
  foreach cells [list $base_cells $eco_cells] {
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1]} {
      lappend sinks_changed $name
      break
    }
  }
}

# PORT CHANGES
set ports_changed {}
set pins_changed {}
set base_ports [dict get $base ports]
set eco_ports [dict get $eco ports]
dict for {name port} [dict merge $base_ports $eco_ports] {
  if {![dict exists $base_ports $name] || ![dict exists $eco_ports $name] || [dict get $base_ports $name] ne [dict get $eco_ports $name]} {
    lappend ports_changed $name
  } elseif {[dict get $base pins $name] ne [dict get $eco pins $name]} {
    lappend pins_changed $name
  }
}
set order_same [expr {[dict get $base order] eq [dict get $eco order]}]
set outline_same [expr {[dict get $base outline] eq [dict get $eco outline]}]

# SPARE CHANGES
proc net_name {pins pin} {
  if {![dict exists $pins $pin]} { return "no pin" }
  if {[dict get $pins $pin] eq ""} { return open }
  return [dict get $pins $pin]
}

set base_spares [dict get $base spares]
set eco_spares [dict get $eco spares]
set spares_changed [dict create]
dict for {name -} [dict merge $base_spares $eco_spares] {
  if {![dict exists $eco_spares $name]} {
    dict set spares_changed $name [list "missing in the revision"]
    continue
  }
  if {![dict exists $base_spares $name]} {
    dict set spares_changed $name [list "added in the revision"]
    continue
  }
  set before [dict get $base_spares $name]
  set after [dict get $eco_spares $name]
  set changes {}
  foreach key {master location orientation status} {
    if {[dict get $before $key] ne [dict get $after $key]} {
      lappend changes "$key [dict get $before $key] -> [dict get $after $key]"
    }
  }
  set pins_before [dict get $before pins]
  set pins_after [dict get $after pins]
  dict for {pin -} [dict merge $pins_before $pins_after] {
    set net_before [net_name $pins_before $pin]
    set net_after [net_name $pins_after $pin]
    if {$pin eq "CLK" && "open" in [list $net_before $net_after]} {
      lappend changes "CLK $net_before -> $net_after (a spare flop must stay clocked)"
    } elseif {$net_before ne $net_after} {
      lappend changes "$pin $net_before -> $net_after"
    }
  }
  set others_after [dict get $after others]
  dict for {net cells} [dict get $before others] {
    if {[dict exists $others_after $net] && [dict get $others_after $net] ne $cells} {
      lappend changes "other cells on $net {[lrange $cells 0 3]} -> {[lrange [dict get $others_after $net] 0 3]}"
    }
  }
  if {[llength $changes]} {
    dict set spares_changed $name $changes
  }
}

# REPORT
proc pct {count total} {
  format %.2f [expr {100.0 * $count / $total}]
}
puts [format "base %s: %d instances without fill, %d fill" $::env(BASE_DB) $base_count [dict get $base fill]]
puts [format "eco  %s: %d instances without fill, %d fill" $::env(ECO_DB) [dict size $eco_cells] [dict get $eco fill]]
puts [format "clock tree: %d nets, %d cells in the base" [dict size [dict get $base clock_nets]] [dict size [dict get $base clock]]]
puts [format "%-26s %8s %8s" change count "% base"]
foreach {label list} [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved \
    "registers added" $registers_added "clock tree cells changed" $clock_changed "  registers and macros" $sinks_changed] {
  puts [format "%-26s %8d %8s" $label [llength $list] [pct [llength $list] $base_count]]
}
puts [format "%-26s %8d %8s" "nets rerouted" $rerouted "of [dict size $base_wires]"]
puts [format "%-26s %8d" "clock nets rerouted" $clock_rerouted]
puts [format "%-26s %8d %8s" "ports changed" [llength $ports_changed] "of [dict size $base_ports]"]
puts [format "%-26s %8d" "pins changed" [llength $pins_changed]]
puts [format "%-26s %8s" "pin order" [expr {$order_same ? "same" : "changed"}]]
puts [format "%-26s %8s" "outline" [expr {$outline_same ? "same" : "changed"}]]
puts [format "spares: %d groups, %d cells, %d changed" [dict get $base spare_groups] [dict size $base_spares] \
  [dict size $spares_changed]]
foreach name [lrange [dict keys $spares_changed] 0 9] {
  puts "  $name: [join [dict get $spares_changed $name] {, }]"
}

puts "FIGURE eco_cells_added [llength $added]"
puts "FIGURE eco_cells_removed [llength $removed]"
puts "FIGURE eco_cells_resized [llength $resized]"
puts "FIGURE eco_cells_moved [llength $moved]"
puts "FIGURE eco_cells_moved_pct [pct [llength $moved] $base_count]"
puts "FIGURE eco_registers_added [llength $registers_added]"
puts "FIGURE eco_nets_rerouted $rerouted"
puts "FIGURE eco_clock_cells_changed [llength $clock_changed]"
puts "FIGURE eco_clock_sinks_changed [llength $sinks_changed]"
puts "FIGURE eco_ports_changed [expr {[llength $ports_changed] + [llength $pins_changed]}]"
puts "FIGURE eco_spares_changed [dict size $spares_changed]"

# VERDICT
# The ECO may move at most 3% of the base's instances.
set limit_pct 3.0
set failures {}
if {100.0 * [llength $moved] / $base_count > $limit_pct} {
  lappend failures "[pct [llength $moved] $base_count]% of the base's instances moved, limit $limit_pct%"
}
if {[llength $registers_added]} {
  lappend failures "[llength $registers_added] registers added ([lrange $registers_added 0 4])"
}
if {[llength $ports_changed]} {
  lappend failures "[llength $ports_changed] ports changed ([lrange $ports_changed 0 4])"
}
if {[llength $pins_changed]} {
  lappend failures "[llength $pins_changed] port pins changed ([lrange $pins_changed 0 4])"
}
if {!$order_same} {
  lappend failures "pin order changed"
}
if {!$outline_same} {
  lappend failures "die or core changed"
}
if {[llength $clock_changed]} {
  lappend failures "[llength $clock_changed] clock tree cells changed, [llength $sinks_changed] of them registers or macros ([lrange $clock_changed 0 4])"
}
# Every release carries spares, and the ECO may not use, move, resize or remove one.
if {![dict size $base_spares]} {
  lappend failures "no spares in the base"
}
if {[dict size $spares_changed]} {
  lappend failures "[dict size $spares_changed] of the base's [dict size $base_spares] spares changed ([lrange [dict keys $spares_changed] 0 4])"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL eco figures: $failure"
  }
  exit 1
}
puts [format "PASS eco figures: %s%% moved, no register added, ports, pins, outline, clock tree and %d spares unchanged" \
  [pct [llength $moved] $base_count] [dict size $base_spares]]
