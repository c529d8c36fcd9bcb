# LABELS BESIDE OBJECTS
# Text positions for objects given as {text x0 y0 x1 y1} in um, drawn over
# area at a width in pixels with labels of a font size. Each text takes the
# free spot nearest its object, preferring spots level with it or centred
# above or below it, that covers no object and keeps clear of the other
# texts. Crowded objects choose first. Returns text, x and y of each.
proc place_labels {outlines area width size} {
  lassign $area ax0 ay0 ax1 ay1
  set scale [expr {($ax1 - $ax0) / double($width)}]
  set pad [expr {0.3 * $size * $scale}]
  set step [expr {0.25 * $size * $scale}]
  set reach [expr {6 * $size * $scale}]
  set taken {}
  foreach outline $outlines {
    lassign $outline name x0 y0 x1 y1
    lappend taken [list [expr {$x0 - $pad / 2}] [expr {$y0 - $pad / 2}] [expr {$x1 + $pad / 2}] [expr {$y1 + $pad / 2}]]
  }

  set order {}
  foreach outline $outlines {
    lassign $outline name x0 y0 x1 y1
    set neighbours 0
    foreach other $outlines {
      lassign $other - ox0 oy0 ox1 oy1
      if {abs($x0 + $x1 - $ox0 - $ox1) < $reach && abs($y0 + $y1 - $oy0 - $oy1) < $reach} { incr neighbours }
    }
    lappend order [list $neighbours $outline]
  }

  set placed {}
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign [lindex $entry 1] name x0 y0 x1 y1
    set half_width [expr {0.5 * (0.68 * [string length $name] + 0.6) * $size * $scale}]
    set half_height [expr {0.65 * $size * $scale}]
    set xc [expr {0.5 * ($x0 + $x1)}]
    set yc [expr {0.5 * ($y0 + $y1)}]
    set spots {}
    for {set x [expr {$x0 - $half_width - $reach}]} {$x <= $x1 + $half_width + $reach} {set x [expr {$x + $step}]} {
      for {set y [expr {$y0 - $half_height - $reach}]} {$y <= $y1 + $half_height + $reach} {set y [expr {$y + $step}]} {
        set gap_x [expr {max(0, max($x0 - $x - $half_width, $x - $half_width - $x1))}]
        set gap_y [expr {max(0, max($y0 - $y - $half_height, $y - $half_height - $y1))}]
        if {$gap_x == 0 && $gap_y == 0} continue
        set off_axis [expr {min(abs($y - $yc), abs($x - $xc) + $size * $scale)}]
        lappend spots [list [expr {$gap_x + $gap_y + $off_axis}] $x $y]
      }
    }
    set found 0
    foreach spot [lsort -real -index 0 $spots] {
      lassign $spot - x y
      set bx0 [expr {$x - $half_width}]
      set by0 [expr {$y - $half_height}]
      set bx1 [expr {$x + $half_width}]
      set by1 [expr {$y + $half_height}]
      if {$bx0 < $ax0 || $by0 < $ay0 || $bx1 > $ax1 || $by1 > $ay1} continue
      set clear 1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$bx0 < $ox1 && $ox0 < $bx1 && $by0 < $oy1 && $oy0 < $by1} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      lappend taken [list [expr {$bx0 - $pad}] [expr {$by0 - $pad}] [expr {$bx1 + $pad}] [expr {$by1 + $pad}]]
      lappend placed [list $name $x $y]
      set found 1
      break
    }
    if {!$found} { error "no room for the label $name at $width px" }
  }
  return $placed
}

# Standard cells and macro outlines only: no layer, net, blockage or track
proc show_cells_only {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
}
