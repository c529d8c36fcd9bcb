set database [file normalize $::env(CASE_DB)]
set out [file normalize $::env(CASE_OUT)]
set kind $::env(CASE_KIND)
read_db $database
set block [ord::get_db_block]

switch $kind {
  moved {
    # Every 25th cell without fill, 4% of the base, one site to the east
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set index 0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
      if {[incr index] % 25} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step}] $y
      incr count
    }
    puts "moved $count of $index cells by [expr {$step / double([$block getDbUnitsPerMicron])}] um"
  }
  pin {
    # One port pin 2 um along its edge
    set bterm [$block findBTerm s_axil_rvalid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr {2 * [$block getDbUnitsPerMicron]}]
    if {[$box getDX] > [$box getDY]} {
      set shape [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    } else {
      set shape [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus $status
    puts "moved pin [$bterm getName] on [$layer getName] to $shape"
  }
  spare {
    # One spare gate one size up
    source [file join [file dirname [info script]] .. .. .. flow lib spares.tcl]
    set groups [spare_groups $block]
    if {![dict size $groups]} {
      error "no spares in $database"
    }
    # The first nand2 that no edit list in FIGURES_EDITS takes
    set taken {}
    if {[info exists ::env(FIGURES_EDITS)]} {
      foreach edits $::env(FIGURES_EDITS) {
        set stream [open $edits]
        set taken [concat $taken [regexp -all -inline -line {^take\s+(\S+)} [read $stream]]]
        close $stream
      }
    }
    foreach group [dict keys $groups] {
      set inst [lindex [dict get $groups $group nand2] 0]
      if {[$inst getName] ni $taken} break
    }
    set before [[$inst getMaster] getName]
    # Spare gates are dont_touch, which odb holds against swapMaster
    $inst setDoNotTouch 0
    if {![$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]]} {
      error "cannot resize [$inst getName]"
    }
    $inst setDoNotTouch 1
    puts "resized [$inst getName] from $before to [[$inst getMaster] getName]"
  }
  metal5 {
    # One Metal5 piece of the power grid 1 um to the east
    set shift [$block getDbUnitsPerMicron]
    set moved ""
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
          set moved [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
          odb::dbSBox_destroy $box
          break
        }
        if {$moved ne ""} break
      }
      if {$moved ne ""} break
    }
    if {$moved eq ""} {
      error "no Metal5 shape in the special wiring"
    }
    puts "moved the Metal5 shape of [lindex $moved 0] at [lrange $moved 1 end] by 1 um"
  }
  nudge {
    # One cell one site to the east
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step}] $y
      puts "moved [$inst getName] ([$master getName]) by one site"
      break
    }
  }
  filler {
    # One filler removed
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
      puts "removed filler [$inst getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
  default {
    error "unknown case $kind"
  }
}
write_db $out
