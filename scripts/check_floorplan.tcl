source [file join [file dirname [info script]] .. flow labasa_qx setup.tcl]
source $root/flow/lib/openroad.tcl

set floorplan_db $build_dir/2_floorplan.odb
set placed_db $build_dir/3_place.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
if {[info exists ::env(CHECK_PLACED_DB)]} {
  set placed_db $::env(CHECK_PLACED_DB)
}
set tolerance 1.0 ;# utilization points either side of the target

set failures 0
set passes 0
proc verdict {ok what} {
  global failures passes
  if {$ok} {
    incr passes
    puts "pass: $what"
  } else {
    incr failures
    puts "FAIL: $what"
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
}

proc macro_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$name\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Edge of the die that holds a port's pin
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
if {[$floorplan_block getDbUnitsPerMicron] != 1000} {
  error "expected 1000 database units a micron"
}
set value [utilization $floorplan_block]
verdict [expr {abs($value - 100 * $target_utilization) <= $tolerance}] \
  [format "floorplan utilization %.2f%% within %.1f of %.0f%%" $value $tolerance [expr {100 * $target_utilization}]]
set core [$floorplan_block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $aspect_ratio) < 0.05}] [format "core aspect %.2f" $aspect]

set channel [open $report_dir/power_grid.rpt]
set grid [read $channel]
close $channel
verdict [expr {[regexp -all {pass} $grid] == 2}] "power grid connected: [string map {\n {; }} [string trim $grid]]"

# PLACED DESIGN
read_views
read_db $placed_db
set block [ord::get_db_block]

# Macro orientation: pins on the macro's bottom edge face a channel
set expected {
  u_lb0 R0 u_tile R0 u_par0 R0 u_par1 R0 u_ct0 R0
  u_lb1 MX u_labrow MX u_par2 MX u_par3 MX u_ct1 MX
  u_ps0 R0 u_sp0 R0 u_sp1 MX u_ps1 MX
}
foreach {name orientation} $expected {
  set inst [macro_named $name]
  verdict [expr {$inst ne "NULL" && [$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] \
    "$name placed $orientation"
}

# Macros inside the core, apart and on the manufacturing grid
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend wrong "[$inst getName] off the grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] == 14 && [llength $wrong] == 0}] "[llength $macros] macros legal [lrange $wrong 0 2]"

# Every supply pin shape of every macro under a via stack from Metal4
set bucket 20000 ;# database units a column of vias
array set stacks {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
      set column [expr {[$box xMin] / $bucket}]
      lappend stacks([$net getName],$column) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shapes 0
set bare {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    foreach item [$iterm getGeometries] {
      lassign $item layer geometry
      if {[$layer getName] ne "Metal4"} continue
      incr shapes
      set found 0
      for {set column [expr {[$geometry xMin] / $bucket - 1}]} {$column <= [$geometry xMax] / $bucket && !$found} {incr column} {
        if {![info exists stacks($net,$column)]} continue
        foreach cut $stacks($net,$column) {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$geometry xMax] && $x1 > [$geometry xMin] && $y0 < [$geometry yMax] && $y1 > [$geometry yMin]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$shapes > 0 && [llength $bare] == 0}] \
  "[expr {$shapes - [llength $bare]}] of $shapes macro supply pin shapes under a via stack [lrange [lsort -unique $bare] 0 3]"

# Keep-outs between neighbours and no cell inside a macro's halo
set blockages [llength [$block getBlockages]]
verdict [expr {$blockages >= 9}] "$blockages placement blockages between neighbouring macros"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside placement blockages"

# Pin sides and windows
set north_start [[[macro_named u_lb0] getBBox] xMin]
set south_start [[[macro_named u_lb1] getBBox] xMin]
set south_end [[[macro_named u_ct1] getBBox] xMax]
set east_start [[[macro_named u_ps1] getBBox] xMin]
foreach {pattern edge rule} {
  s_pix_* top {$x < $north_start}
  s_axil_* bottom {$x < $south_start}
  irq bottom {$x < $south_start}
  m_quad_* bottom {$x > $south_end && $x < $east_start}
  clk_* left 1
  rst_* left 1
  scan_* left 1
} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set x [[$bterm getBBox] xCenter]
    if {[pin_edge $bterm] ne $edge || ![expr $rule]} {
      lappend wrong [$bterm getName]
    }
  }
  verdict [expr {[llength $wrong] == 0}] "$pattern on the $edge edge in its window [lrange $wrong 0 3]"
}

# Routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "signal pins on Metal1 to Metal5 [lrange $wrong 0 3]"
lassign [split $signal_layers -] bottom top
verdict [expr {[lsearch $allowed $bottom] >= 0 && [lsearch $allowed $top] >= 0}] "flow routes signals on $signal_layers"

# Scan: the chain check (scripts/check_chains.tcl), which make
# check-floorplan runs after this on the placed database

# No chain continues from a synchronizer's first stage to anything but its second
set wrong {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} continue
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && ![string match "$prefix.stage2*" [[$iterm getInst] getName]]} {
      lappend wrong "[$inst getName] -> [[$iterm getInst] getName]"
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "synchronizer first stages feed only their second stage $wrong"

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
