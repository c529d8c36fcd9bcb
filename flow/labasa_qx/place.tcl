source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/spares.tcl
set_thread_count $threads

load_stage $build_dir/2_floorplan.odb
set_dont_use $dont_use_cells

# BANK REGIONS
# The cells that drive an SRAM's inputs are held to a strip in front of its
# pin edge, so that the nets into the pins stay short and the long wires
# come ahead of those cells. r08 had 439 SRAM pins more than 300 um from
# their driver, and its transition misses were all on such nets. A driver
# of two banks goes to the box over both strips, which for the point-store
# and spill pairs is the channel between them. Tie cells, nets of more than
# 16 loads, drivers of three or more banks and of two banks in different
# rows stay free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_depth 40.0
set strips [dict create]
set owners [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 17} continue
    lappend pin_y [lindex [$iterm getAvgXY] 2]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [string match sg13g2_tie* [[$cell getMaster] getName]]} continue
    set banks {}
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { lappend banks [lindex [split [[$load getInst] getName] .] 0] }
      }
    }
    dict set owners [$cell getName] [lsort -unique $banks]
  }
  if {![llength $pin_y]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {round($bank_depth * $dbu)}]
  if {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < ([$box yMin] + [$box yMax]) / 2} {
    set y0 [expr {[$box yMin] - $halo - $depth}]
    set y1 [expr {[$box yMin] - $halo}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo + $depth}]
  }
  dict set strips [lindex [split [$inst getName] .] 0] [list [$box xMin] $y0 [$box xMax] $y1]
}
set members [dict create]
dict for {cell_name banks} $owners {
  if {[llength $banks] >= 1 && [llength $banks] <= 2} { dict lappend members [join $banks +] $cell_name }
}
dict for {key cell_names} $members {
  set boxes [lmap bank [split $key +] {dict get $strips $bank}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  if {$y1 - $y0 > 200 * $dbu} continue
  set region [odb::dbRegion_create $block bank_[string map {+ _} $key]]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set area 0.0
  foreach cell_name $cell_names {
    set cell [$block findInst $cell_name]
    $region addInst $cell
    set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
  }
  puts [format "bank region %s: %d drivers, %.0f um2 of cells in %.0f x %.0f um" $key [llength $cell_names] \
    $area [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# GLOBAL PLACEMENT
# The channel holds every cell, so its density is kept below the core's
# 52% to leave room for repeaters and hold buffers later.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
write_stage 3_1_global_place

# SCAN CHAINS
stitch_scan_chains 8 $report_dir/scan_chains.rpt

# TIES AND REPAIR
repair_tie_fanout -separation 2 {*}[join $tie_hi /]
repair_tie_fanout -separation 2 {*}[join $tie_lo /]

# SPARE GROUPS
# Groups go where the registers are, by a greedy cover: each next group sits
# at the legal spot that brings the most uncovered registers within reach,
# until every register has one. Reach is 180 um from a spot to the centre
# of a 10 um bin of registers, which keeps every register within about
# 190 um of its group's centre, inside the 200 um rule by what detailed
# placement and the ECOs move later. Spots are kept clear of macros and
# their halos, of each bank's SRAM-input strip, of blockages, and of the
# mouth of the channel between the spill banks, where r14's global route
# was densest.
set bin [expr {10 * $dbu}]
set grid [expr {20 * $dbu}]
set reach [expr {180.0 * $dbu}]
set group_w [expr {36 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_h [expr {3 * $row_height}]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round(($macro_halo + 10) * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set lower [[$block findInst u_sp1.u_mem] getBBox]
set upper [[$block findInst u_sp0.u_mem] getBBox]
set mouth [expr {round(100 * $dbu)}]
lappend keepouts [list [expr {[$upper xMin] - $mouth}] [$lower yMax] [expr {[$upper xMin] + $mouth}] [$upper yMin]]
foreach region [$block getRegions] {
  if {![regexp {^bank_u_[a-z]+[0-9]*$} [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}

proc box_clear {x0 y0 x1 y1 keepouts} {
  foreach box $keepouts {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
  }
  return 1
}

# Whether rows run under the whole of x0..x1 at every row from y0 to y1
proc box_on_rows {x0 y0 x1 y1 row_spans row_height} {
  for {set row [expr {$y0 / $row_height}]} {$row <= ($y1 - 1) / $row_height} {incr row} {
    if {![dict exists $row_spans $row]} { return 0 }
    set inside 0
    foreach span [dict get $row_spans $row] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

# Registers by domain, binned
set register_domain [dict create]
foreach clock {clk_cfg clk_core} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $register_domain [$inst getName]]} { dict set register_domain [$inst getName] $clock }
  }
}
set bins [dict create]
set cfg_bins [dict create]
dict for {name clock} $register_domain {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]]
  dict incr bins $key
  if {$clock eq "clk_cfg"} { dict incr cfg_bins $key }
}

# Candidate spots on a 20 um grid, each with the occupied bins in reach
set candidates {}
set span [expr {int(ceil($reach / $bin))}]
for {set gx [expr {[$core xMin] / $grid}]} {$gx <= [$core xMax] / $grid} {incr gx} {
  for {set gy [expr {[$core yMin] / $grid}]} {$gy <= [$core yMax] / $grid} {incr gy} {
    set x [expr {$gx * $grid + $grid / 2}]
    set y [expr {$gy * $grid + $grid / 2}]
    set x0 [expr {$x - $group_w / 2}]
    set y0 [expr {$y - $group_h / 2}]
    set x1 [expr {$x + $group_w / 2}]
    set y1 [expr {$y + $group_h / 2}]
    if {![box_on_rows $x0 $y0 $x1 $y1 $row_spans $row_height]} continue
    if {![box_clear $x0 $y0 $x1 $y1 $keepouts]} continue
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set near {}
    for {set i -$span} {$i <= $span} {incr i} {
      for {set j -$span} {$j <= $span} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {[dict exists $bins $key] && hypot(($bx + $i) * $bin + $bin / 2 - $x, ($by + $j) * $bin + $bin / 2 - $y) <= $reach} {
          lappend near $key
        }
      }
    }
    if {[llength $near]} { lappend candidates [list $x $y $near] }
  }
}

# Greedy cover
# A spot's gain only falls as groups are added, so the queue holds each
# spot's last gain and only the head is counted again.
proc spot_gain {near uncovered} {
  set gain 0
  foreach key $near {
    if {[dict exists $uncovered $key]} { incr gain [dict get $uncovered $key] }
  }
  return $gain
}
set uncovered $bins
set spot_bins [dict create]
set queue {}
set index 0
foreach candidate $candidates {
  lappend queue [list [spot_gain [lindex $candidate 2] $uncovered] $index]
  incr index
}
set queue [lsort -integer -decreasing -index 0 $queue]
set spots {}
while {[dict size $uncovered]} {
  while {[llength $queue]} {
    set index [lindex $queue 0 1]
    set gain [spot_gain [lindex $candidates $index 2] $uncovered]
    set queue [lrange $queue 1 end]
    if {![llength $queue] || $gain >= [lindex $queue 0 0]} break
    set at [lsearch -bisect -decreasing -integer -index 0 $queue $gain]
    set queue [linsert $queue [expr {$at + 1}] [list $gain $index]]
  }
  if {$gain == 0} break
  set best [lindex $candidates $index]
  lappend spots [lrange $best 0 1]
  dict set spot_bins [lrange $best 0 1] [lindex $best 2]
  foreach key [lindex $best 2] { dict unset uncovered $key }
}

# Registers in the gaps between macros can lie beyond that reach from any
# spot: those take the nearest spot within 190 um.
dict for {key count} $uncovered {
  set x [expr {[lindex $key 0] * $bin + $bin / 2}]
  set y [expr {[lindex $key 1] * $bin + $bin / 2}]
  set nearest {}
  set nearest_distance [expr {190.0 * $dbu}]
  foreach spot [concat $spots [lmap candidate $candidates {lrange $candidate 0 1}]] {
    set distance [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}]
    if {$distance <= $nearest_distance} {
      set nearest $spot
      set nearest_distance $distance
    }
    if {$nearest ne {} && $spot eq [lindex $spots end]} break
  }
  if {$nearest eq {}} {
    error [format "spare groups: registers at %.0f, %.0f um have no spot within 190 um" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$nearest ni $spots} { lappend spots $nearest }
  dict lappend spot_bins $nearest $key
  puts [format "spare groups: registers at %.0f, %.0f um take the spot at %.0f um" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nearest_distance / double($dbu)}]]
}

# Spots whose registers all lie in reach of other spots go
set covering [dict create]
foreach spot $spots {
  foreach key [dict get $spot_bins $spot] { dict incr covering $key }
}
set kept {}
foreach spot [lreverse $spots] {
  set needed 0
  foreach key [dict get $spot_bins $spot] {
    if {[dict get $covering $key] == 1} { set needed 1; break }
  }
  if {$needed} {
    lappend kept $spot
  } else {
    foreach key [dict get $spot_bins $spot] { dict incr covering $key -1 }
  }
}
puts "spare groups: [expr {[llength $spots] - [llength $kept]}] of [llength $spots] spots dropped as redundant"
set spots [lreverse $kept]
set cover_count [llength $spots]

# Hash and probe logic of the boundary unit
# The next metal-only change is to the cluster hash, so three groups sit
# within 100 um of the registers of its hash and probe path.
set hash_x {}
set hash_y {}
dict for {name clock} $register_domain {
  if {![regexp {^u_boundary\.(head_|read_|queue_|new_)} $name]} continue
  set box [[$block findInst $name] getBBox]
  lappend hash_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend hash_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $hash_x]} { error "spare groups: no hash or probe registers in u_boundary" }
set hash_cx [expr {[tcl::mathop::+ {*}$hash_x] / [llength $hash_x]}]
set hash_cy [expr {[tcl::mathop::+ {*}$hash_y] / [llength $hash_y]}]
set near_hash [llength [lmap spot $spots {
  if {hypot([lindex $spot 0] - $hash_cx, [lindex $spot 1] - $hash_cy) > 100 * $dbu} continue; set spot}]]
set ranked [lsort -real -index 0 [lmap candidate $candidates {
  list [expr {hypot([lindex $candidate 0] - $hash_cx, [lindex $candidate 1] - $hash_cy)}] {*}[lrange $candidate 0 1]}]]
foreach entry $ranked {
  if {$near_hash >= 3 || [lindex $entry 0] > 100 * $dbu} break
  lassign $entry distance x y
  set apart 1
  foreach spot $spots {
    if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < 50 * $dbu} { set apart 0 }
  }
  if {!$apart} continue
  lappend spots [list $x $y]
  incr near_hash
}
puts [format "spare groups: %d to cover %d registers, %d more beside the cluster hash (%d registers at %.0f, %.0f um)" \
  $cover_count [dict size $register_domain] [expr {[llength $spots] - $cover_count}] [llength $hash_x] \
  [expr {$hash_cx / double($dbu)}] [expr {$hash_cy / double($dbu)}]]

# Spare flops hang on the ungated part of each tree, from the clock port
foreach clock {clk_core clk_cfg} {
  set spare_clock($clock) [[$block findBTerm $clock] getNet]
}

# Instances
set db [ord::get_db]
set group 0
set spare_insts {}
foreach spot $spots {
  lassign $spot x y
  set tag [format %s%02d $spare_prefix $group]
  set members {}
  foreach {kind master} $spare_gates { lappend members ${tag}_$kind $master }
  set core_flops $spare_flops_core
  if {hypot($x - $hash_cx, $y - $hash_cy) <= 100 * $dbu} { set core_flops $spare_flops_hash }
  for {set index 0} {$index < $core_flops} {incr index} { lappend members ${tag}_core_$index $spare_flop }
  set with_cfg 0
  dict for {key count} $cfg_bins {
    if {hypot([lindex $key 0] * $bin + $bin / 2 - $x, [lindex $key 1] * $bin + $bin / 2 - $y) <= $reach} { set with_cfg 1 }
  }
  if {$with_cfg} { lappend members ${tag}_cfg_0 $spare_flop }

  # Ties: RESET_B high, every other input low, eight pins to a tie cell
  set low_pins {}
  set high_pins {}
  set cells {}
  foreach {name master} $members {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $spare_clock([expr {[string match *_cfg_* $name] ? "clk_cfg" : "clk_core"}]) }
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
  }
  set ties {}
  for {set index 0} {$index * $spare_tie_fanout < [llength $low_pins]} {incr index} {
    lappend ties ${tag}_tielo_$index sg13g2_tielo L_LO ${tag}_lo_$index \
      [lrange $low_pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]]
  }
  lappend ties ${tag}_tiehi_0 sg13g2_tiehi L_HI ${tag}_hi $high_pins
  foreach {name master pin net_name pins} $ties {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $pin] connect $net
    foreach iterm $pins { $iterm connect $net }
    $net setDoNotTouch 1
    lappend cells $inst
  }

  # Three rows around the spot, legalized below
  set row_x [list [expr {$x - $group_w / 2}] [expr {$x - $group_w / 2}] [expr {$x - $group_w / 2}]]
  set index 0
  foreach inst $cells {
    set row [expr {$index % 3}]
    $inst setLocation [lindex $row_x $row] [expr {$y - $group_h / 2 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {[lindex $row_x $row] + [[$inst getMaster] getWidth]}]
    lappend spare_insts $inst
    incr index
  }
  incr group
}
puts [format "spare groups: %d groups, %d cells, %.0f um2" $group [llength $spare_insts] \
  [tcl::mathop::+ {*}[lmap inst $spare_insts {expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}}]]]
global_connect
foreach inst $spare_insts {
  if {![string match *_core_* [$inst getName]] && ![string match *_cfg_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# The margin of 0.1 ns covers part of the clock tree's skew to come. TNS
# repair stops at the worst 20% of violating endpoints to bound the run time.
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -max_passes 10

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

# Spares stay where they are from here on
foreach inst $spare_insts { $inst setPlacementStatus FIRM }

write_stage 3_place
