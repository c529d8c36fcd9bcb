source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/scan.tcl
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

write_stage 3_place
