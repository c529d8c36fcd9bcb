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

# Fill cells by name, with master, place, orientation and status
proc fill_cells {block} {
  set fill [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    dict set fill [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $fill
}

# EXACT WIRING
# Each net's regular and special wiring as one string of records: R for a
# rectangle on a layer, T or B for a tech or block via at its origin. Two
# nets with equal strings draw the same shapes.
proc via_origin {box via} {
  set bounds [$via getBBox]
  list [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}]
}

proc wiring {block} {
  set wiring [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set records {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [odb::dbWirePathShape_shape_get $step]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set kind T
            if {$via eq "NULL"} {
              set via [$shape getVia]
              set kind B
            }
            lappend records "$kind [$via getName] [via_origin $shape $via]"
          } else {
            lappend records "R [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set kind T
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            set kind B
          }
          lappend records "$kind [$via getName] [via_origin $box $via]"
        } else {
          lappend records "R [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set wiring [$net getName] [join $records ";"]
  }
  return $wiring
}

# Via shapes by layer, relative to the via's origin, for T and B names
proc via_shapes {block} {
  set shapes [dict create]
  foreach {kind vias} [list T [[[$block getDataBase] getTech] getVias] B [$block getVias]] {
    foreach via $vias {
      dict set shapes "$kind [$via getName]" [lsort [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    }
  }
  return $shapes
}

# Adds each shape of a wiring string to the count of its layer and box
proc count_shapes {counts_name records vias sign} {
  upvar $counts_name counts
  foreach record [split $records ";"] {
    set fields [split $record " "]
    if {[lindex $fields 0] eq "R"} {
      dict incr counts [lrange $fields 1 end] $sign
      continue
    }
    lassign $fields kind name x y
    foreach shape [dict get $vias "$kind $name"] {
      lassign $shape layer x0 y0 x1 y1
      dict incr counts [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $sign
    }
  }
}

proc fill_shapes {block} {
  lmap fill [$block getFills] {
    set box [$fill getRect]
    list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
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
  set result [dict create block $block cells $cells fill $fill clock_nets $nets clock $clock \
    ports $ports pins $pins order [pin_order $block] outline [outline $block] spare_groups $groups spares $spares]
  if {$::metal_only} {
    dict set result fill_cells [fill_cells $block]
    dict set result wiring [wiring $block]
    dict set result vias [via_shapes $block]
    dict set result fill_shapes [fill_shapes $block]
  } else {
    dict set result wires [wires $block]
  }
  return $result
}

foreach variable {BASE_DB ECO_DB} {
  if {![info exists ::env($variable)]} {
    fail "$variable names no database"
  }
}

# METAL-ONLY MODE
# For a level changed in metal alone. Every cell and filler must stay as it
# is, and wiring may change only on the layers listed in FIGURES_LAYERS.
# FIGURES_NETS names the nets that the patch routed, one a line.
set metal_only [expr {[info exists ::env(FIGURES_METAL_ONLY)] && $::env(FIGURES_METAL_ONLY) eq "1"}]
set allowed {}
set listed_nets ""
if {$metal_only} {
  if {![info exists ::env(FIGURES_LAYERS)] || ![llength $::env(FIGURES_LAYERS)]} {
    fail "FIGURES_LAYERS lists no layers that the change may draw on"
  }
  set allowed $::env(FIGURES_LAYERS)
  if {[info exists ::env(FIGURES_NETS)] && $::env(FIGURES_NETS) ne ""} {
    set listed_nets $::env(FIGURES_NETS)
    if {![file readable $listed_nets]} {
      fail "no net list $listed_nets"
    }
  }
}
# TAKEN SPARES
# Spares that an edit list in FIGURES_EDITS takes are functional cells of
# the base from then on, and are judged as the other cells are.
set taken_spares [dict create]
if {[info exists ::env(FIGURES_EDITS)]} {
  foreach edits $::env(FIGURES_EDITS) {
    if {![file readable $edits]} {
      fail "no edit list $edits"
    }
    set stream [open $edits]
    while {[gets $stream line] >= 0} {
      set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
      if {[lindex $words 0] eq "take" && [llength $words] == 2} {
        dict set taken_spares [lindex $words 1] $edits
      }
    }
    close $stream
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
set base_wires [dict get $base [expr {$metal_only ? "wiring" : "wires"}]]
set eco_wires [dict get $eco [expr {$metal_only ? "wiring" : "wires"}]]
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
  if {[dict exists $taken_spares $name]} continue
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

proc pct {count total} {
  format %.2f [expr {100.0 * $count / $total}]
}

# METAL-ONLY REPORT
if {$metal_only} {
  set base_fill [dict get $base fill_cells]
  set eco_fill [dict get $eco fill_cells]
  set fillers_touched {}
  dict for {name fill} [dict merge $base_fill $eco_fill] {
    if {![dict exists $base_fill $name] || ![dict exists $eco_fill $name] ||
        [dict get $base_fill $name] ne [dict get $eco_fill $name]} {
      lappend fillers_touched $name
    }
  }

  # Nets whose wiring differs
  set nets_rerouted {}
  set nets_added {}
  set nets_removed {}
  dict for {name records} $eco_wires {
    if {![dict exists $base_wires $name]} {
      lappend nets_added $name
    } elseif {[dict get $base_wires $name] ne $records} {
      lappend nets_rerouted $name
    }
  }
  dict for {name records} $base_wires {
    if {![dict exists $eco_wires $name]} {
      lappend nets_removed $name
    }
  }
  set clock_nets_rerouted [lmap name $nets_rerouted {
    expr {[dict exists [dict get $base clock_nets] $name] || [dict exists [dict get $eco clock_nets] $name] ? $name : [continue]}
  }]

  # A via redrawn under its old name changes every net that uses it
  set base_vias [dict get $base vias]
  set eco_vias [dict get $eco vias]
  set vias_changed {}
  dict for {name shapes} $eco_vias {
    if {[dict exists $base_vias $name] && [dict get $base_vias $name] ne $shapes} {
      lappend vias_changed $name
    }
  }
  set differing [concat $nets_rerouted $nets_added $nets_removed]
  if {[llength $vias_changed]} {
    dict for {name records} $eco_wires {
      if {$name in $differing || ![dict exists $base_wires $name]} continue
      foreach via $vias_changed {
        if {[string first ";$via " ";$records"] >= 0} {
          lappend differing $name
          break
        }
      }
    }
  }

  # SHAPES BY LAYER
  # The base's shapes count up and the level's down, so a shape left in
  # place, or handed from one net to another, comes to zero.
  set counts [dict create]
  foreach name $differing {
    if {[dict exists $base_wires $name]} {
      count_shapes counts [dict get $base_wires $name] $base_vias 1
    }
    if {[dict exists $eco_wires $name]} {
      count_shapes counts [dict get $eco_wires $name] $eco_vias -1
    }
  }
  foreach shape [dict get $base fill_shapes] {
    dict incr counts $shape 1
  }
  foreach shape [dict get $eco fill_shapes] {
    dict incr counts $shape -1
  }
  set shapes_removed [dict create]
  set shapes_added [dict create]
  dict for {shape count} $counts {
    if {$count > 0} {
      dict incr shapes_removed [lindex $shape 0] $count
    } elseif {$count < 0} {
      dict incr shapes_added [lindex $shape 0] [expr {-$count}]
    }
  }

  set layers {}
  foreach layer [[[[dict get $base block] getDataBase] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend layers [$layer getName]
    }
  }
  set unknown [lmap name $allowed {expr {$name in $layers ? [continue] : $name}}]
  if {[llength $unknown]} {
    fail "FIGURES_LAYERS names [join $unknown {, }], which are no routing or cut layers"
  }
  foreach name [concat [dict keys $shapes_removed] [dict keys $shapes_added]] {
    if {$name ni $layers} {
      lappend layers $name
    }
  }
  set layers_changed {}
  set layers_outside {}
  foreach name $layers {
    if {[dict exists $shapes_removed $name] || [dict exists $shapes_added $name]} {
      lappend layers_changed $name
      if {$name ni $allowed} {
        lappend layers_outside $name
      }
    }
  }

  set nets_unlisted {}
  set nets_unrouted {}
  if {$listed_nets ne ""} {
    set stream [open $listed_nets]
    set expected [lsort -unique [regexp -inline -all {\S+} [read $stream]]]
    close $stream
    set found [lsort -unique [concat $nets_rerouted $nets_added]]
    set nets_unlisted [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
    set nets_unrouted [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  }

  puts [format "base %s: %d instances without fill, %d fill" $::env(BASE_DB) $base_count [dict get $base fill]]
  puts [format "eco  %s: %d instances without fill, %d fill" $::env(ECO_DB) [dict size $eco_cells] [dict get $eco fill]]
  puts "metal only, layers allowed: [join $allowed { }]"
  puts [format "%-26s %8s" change count]
  foreach {label list} [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved \
      "fillers touched" $fillers_touched "clock tree cells changed" $clock_changed "nets rerouted" $nets_rerouted \
      "nets added" $nets_added "nets removed" $nets_removed "clock nets rerouted" $clock_nets_rerouted \
      "ports changed" $ports_changed "pins changed" $pins_changed "via definitions changed" $vias_changed] {
    puts [format "%-26s %8d" $label [llength $list]]
  }
  puts [format "%-26s %8s" "pin order" [expr {$order_same ? "same" : "changed"}]]
  puts [format "%-26s %8s" "outline" [expr {$outline_same ? "same" : "changed"}]]
  foreach {label list} [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved \
      "fillers touched" $fillers_touched "nets added" $nets_added "nets removed" $nets_removed \
      "clock nets rerouted" $clock_nets_rerouted "via definitions changed" $vias_changed] {
    if {[llength $list]} {
      puts "$label: [join [lrange [lsort $list] 0 19] { }][expr {[llength $list] > 20 ? " ..." : ""}]"
    }
  }
  puts "nets rerouted: [join [lrange [lsort $nets_rerouted] 0 49] { }][expr {[llength $nets_rerouted] > 50 ? " ..." : ""}]"
  if {$listed_nets ne ""} {
    puts "nets rerouted against $listed_nets: [expr {[llength $nets_unlisted] + [llength $nets_unrouted] ? "different" : "equal"}]"
    if {[llength $nets_unlisted]} {
      puts "  rerouted, not listed: [join [lrange $nets_unlisted 0 19] { }]"
    }
    if {[llength $nets_unrouted]} {
      puts "  listed, not rerouted: [join [lrange $nets_unrouted 0 19] { }]"
    }
  } else {
    puts "nets rerouted against a net list: none given"
  }
  puts [format "spares: %d groups, %d cells, %d changed (judged by the spare check against the edit list)" \
    [dict get $base spare_groups] [dict size $base_spares] [dict size $spares_changed]]
  foreach name [lrange [dict keys $spares_changed] 0 9] {
    puts "  $name: [join [dict get $spares_changed $name] {, }]"
  }

  puts "\nshapes by layer, regular and special wiring and fill"
  puts [format "  %-10s %9s %9s %-8s %s" layer removed added allowed changed]
  foreach name $layers {
    puts [format "  %-10s %9d %9d %-8s %s" $name \
      [expr {[dict exists $shapes_removed $name] ? [dict get $shapes_removed $name] : 0}] \
      [expr {[dict exists $shapes_added $name] ? [dict get $shapes_added $name] : 0}] \
      [expr {$name in $allowed ? "yes" : "no"}] [expr {$name in $layers_changed ? "yes" : "no"}]]
  }
  puts "masks changed: [llength $layers_changed][expr {[llength $layers_changed] ? " ([join $layers_changed { }])" : ""}]"

  puts "FIGURE eco_cells_added [llength $added]"
  puts "FIGURE eco_cells_removed [llength $removed]"
  puts "FIGURE eco_cells_resized [llength $resized]"
  puts "FIGURE eco_cells_moved [llength $moved]"
  puts "FIGURE eco_fillers_touched [llength $fillers_touched]"
  puts "FIGURE eco_nets_rerouted [llength $nets_rerouted]"
  puts "FIGURE eco_nets_removed [llength $nets_removed]"
  puts "FIGURE eco_masks_changed [llength $layers_changed]"
  puts "FIGURE eco_spares_changed [dict size $spares_changed]"

  set failures {}
  foreach {label list} [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved \
      "fillers touched" $fillers_touched "clock tree cells changed" $clock_changed "clock nets rerouted" $clock_nets_rerouted \
      "ports changed" $ports_changed "port pins changed" $pins_changed] {
    if {[llength $list]} {
      lappend failures "[llength $list] $label ([lrange [lsort $list] 0 4])"
    }
  }
  if {!$order_same} {
    lappend failures "pin order changed"
  }
  if {!$outline_same} {
    lappend failures "die or core changed"
  }
  if {[llength $layers_outside]} {
    lappend failures "[join $layers_outside {, }] changed, outside the layers allowed"
  }
  if {[llength $nets_unlisted] || [llength $nets_unrouted]} {
    lappend failures "nets rerouted differ from [file tail $listed_nets]\
      ([llength $nets_unlisted] not listed, [llength $nets_unrouted] listed but not rerouted)"
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL eco figures: $failure"
    }
    exit 1
  }
  puts "PASS eco figures: metal only, no cell or filler touched, [llength $nets_rerouted] nets rerouted\
    [expr {$listed_nets ne "" ? "as [file tail $listed_nets] lists" : "(no net list given)"}],\
    [llength $layers_changed] masks changed[expr {[llength $layers_changed] ? " ([join $layers_changed { }])" : ""}],\
    all among the layers allowed"
  exit 0
}

# REPORT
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
puts [format "spares: %d groups, %d cells, %d taken by edit lists and judged as cells, %d changed" \
  [dict get $base spare_groups] [dict size $base_spares] [dict size $taken_spares] [dict size $spares_changed]]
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
