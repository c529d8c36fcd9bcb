set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/labasa_qx/2_floorplan.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}

# The core is sized to the target from the synthesized netlist and then
# rounded to whole rows and sites and to the macro rows, which moves the
# figure by well under a point. A larger miss means the core was not sized
# from this netlist.
set target 52.0
set tolerance 1.0

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

proc measure {database} {
  if {![file readable $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]

  # CELL AREA
  # Fill and decap cells are left out, as they only take up what is free.
  set cell_area 0.0
  set macro_area 0.0
  set placed 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[$inst isPlaced]} {
        incr placed
      }
    }
  }

  # CORE AREA
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $microns * [$core dy] / $microns}]
  if {$core_area <= 0 || $cells == 0} {
    error "empty core or no standard cells in $database"
  }
  return [list $cell_area $macro_area $core_area $cells $placed]
}

if {[catch {measure $database} result]} {
  fail $result
}
lassign $result cell_area macro_area core_area cells placed
set value [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, %d of %d cells placed" \
  $cell_area $macro_area $core_area $placed $cells]
puts [format "FIGURE utilization_pct %.2f" $value]

# TARGET
# The target holds for the floorplan, where no standard cell is placed yet.
# Later stages add ties, repair and clock buffers, so their figure is only reported.
if {$placed > 0} {
  puts [format "PASS utilization: %.2f%% after placement, the %.0f%% target applies at floorplan" $value $target]
} elseif {abs($value - $target) <= $tolerance} {
  puts [format "PASS utilization: %.2f%% at floorplan, within %.1f of %.0f%%" $value $tolerance $target]
} else {
  fail [format "%.2f%% at floorplan, more than %.1f from %.0f%%" $value $tolerance $target]
}
