set limit 10.0

proc fail {message} {
  puts "FAIL hold buffers: $message"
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
  # repair_timing -hold names each cell it inserts holdN at the top level.
  # Fill and decap cells are left out of the standard cell area.
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    } elseif {[string match clkbuf_* $name]} {
      incr clock_buffers
    }
  }

  # A database without a clock tree has had no hold repair to measure.
  if {$clock_buffers == 0} {
    error "no clock tree buffers (clkbuf_*) in $database, expected a database after CTS"
  }
  if {$cell_area <= 0} {
    error "no standard cells in $database"
  }
  return [list $cell_area $hold_area $hold_count $clock_buffers]
}

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB names no database"
}
if {[catch {measure $::env(CHECK_DB)} result]} {
  fail $result
}
lassign $result cell_area hold_area hold_count clock_buffers
set value [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.0f um2 of %.0f um2 standard cell area, %d clock tree buffers" \
  $hold_count $hold_area $cell_area $clock_buffers]
puts [format "FIGURE hold_buffer_pct %.2f" $value]
if {$value <= $limit} {
  puts [format "PASS hold buffers: %.2f%% of standard cell area, limit %.0f%%" $value $limit]
} else {
  fail [format "%.2f%% of standard cell area, over the limit of %.0f%%" $value $limit]
}
