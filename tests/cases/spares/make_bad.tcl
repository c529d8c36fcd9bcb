set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source $root/flow/lib/spares.tcl
set database [file normalize $::env(CASE_DB)]
set out [file normalize $::env(CASE_OUT)]
set kind $::env(CASE_KIND)
read_db $database
set block [ord::get_db_block]
set groups [spare_groups $block]
if {[dict size $groups] < 2} {
  error "fewer than two spare groups in $database"
}

# Each line "expect TEXT" names what the check's FAIL line must contain.
proc expect {text} {
  puts "expect $text"
}

# EDIT LIST
# The cases of a level changed in metal start from its own edit list, and
# each writes that list with its own lines added.
set edit_lines {}
set edited [dict create]
if {[info exists ::env(CASE_EDITS)] && $::env(CASE_EDITS) ne ""} {
  set stream [open $::env(CASE_EDITS)]
  set edit_lines [split [string trimright [read $stream] \n] \n]
  close $stream
  foreach line $edit_lines {
    foreach word [lrange [regexp -inline -all {\S+} [lindex [split $line #] 0]] 1 end] {
      dict set edited $word 1
    }
  }
}

proc add_edit {line} {
  lappend ::edit_lines $line
  puts "edit $line"
}

# The first spare of a kind that no edit names, from the last group on, to
# stay clear of the first group that the other cases use
proc free_spare {groups kind} {
  foreach group [lsort -dictionary -decreasing [dict keys $groups]] {
    if {![dict exists $groups $group $kind]} continue
    foreach inst [dict get $groups $group $kind] {
      if {![dict exists $::edited [$inst getName]]} {
        return $inst
      }
    }
  }
  error "no $kind spare left that the edit list does not name"
}

# dont_touch cells and nets refuse edits, so it is lifted around each one
proc edit {objects script} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects touch $held {
    if {[$object isValid]} {
      $object setDoNotTouch $touch
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A functional input pin: the first load of an internal signal net on a
# combinational kit cell
proc functional_load {block} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_g* [$inst getName]] || [dict exists $::edited [$inst getName]]} continue
    if {![regexp {^sg13g2_(nand|nor|and|or|xor|a21|o21|mux)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} continue
      return $iterm
    }
  }
  error "no functional load found"
}

switch $kind {
  bad {
    # GROUP REMOVED
    # The group that is the only one within reach of the most registers,
    # so that its removal leaves registers without a group.
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    set centres [dict create]
    dict for {group kinds} $groups {
      set members [concat {*}[dict values [dict remove $kinds tielo tiehi]]]
      set points [lmap inst $members {centre [$inst getBBox]}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      dict set centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    }
    set sole [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
      lassign [centre [$inst getBBox]] x y
      set near {}
      dict for {group point} $centres {
        lassign $point group_x group_y
        if {hypot($x - $group_x, $y - $group_y) <= $reach} {
          lappend near $group
        }
      }
      if {[llength $near] == 1} {
        dict incr sole [lindex $near 0]
      }
    }
    if {![dict size $sole]} {
      error "no group is the only one near any register"
    }
    set removed [lindex [lsort -stride 2 -index 1 -integer -decreasing $sole] 0]
    set insts [concat {*}[dict values [dict get $groups $removed]]]
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach object [concat $insts $nets] {
      $object setDoNotTouch 0
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    puts "removed group $removed, [llength $insts] cells, sole group of [dict get $sole $removed] registers"
    expect "registers with no qualifying spare group"

    # SPARE OUTPUT LOADED
    # A functional pin moves onto the output of another group's nand2.
    set group [lindex [lsort -dictionary [dict keys [dict remove $groups $removed]]] 0]
    set gate [lindex [dict get $groups $group nand2] 0]
    set output [$gate getFirstOutput]
    set load [functional_load $block]
    set net [$output getNet]
    edit [list $gate] {
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$gate getName]_loaded"]
        $output connect $net
      }
    }
    edit [list [$load getInst] [$load getNet] $net] {
      $load disconnect
      $load connect $net
    }
    puts "connected [[$load getInst] getName]/[[$load getMTerm] getName] to [$gate getName]/[[$output getMTerm] getName]"
    expect [$gate getName]
  }
  input {
    # SPARE INPUT ON A FUNCTIONAL NET
    # The first group's nor2 takes a functional net on one input.
    set group [lindex [lsort -dictionary [dict keys $groups]] 0]
    set gate [lindex [dict get $groups $group nor2] 0]
    set input [$gate getFirstInput]
    set net [[functional_load $block] getNet]
    edit [list $gate [$input getNet]] {
      $input disconnect
      $input connect $net
    }
    puts "moved [$gate getName]/[[$input getMTerm] getName] onto [$net getName]"
    expect [$gate getName]
    expect "spare inputs not on their own group's ties"
  }
  swap {
    # GATE MOVED ONTO A SPARE
    # A functional nand2 is freed and a spare nand2 takes its inputs and
    # its loads, as the metal patch does it.
    set spare [free_spare $groups nand2]
    set gate ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_nand2_1" || [string match spare_g* [$inst getName]] ||
          [dict exists $edited [$inst getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || [$output isDoNotTouch]} continue
      set ready 1
      foreach pin {A B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net isDoNotTouch] ||
            [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
          set ready 0
        }
      }
      if {$ready} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} {
      error "no functional nand2 to free"
    }
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [string match spare_g* [$inst getName]]} continue
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 6} {
        set ties $net
        break
      }
    }
    if {$ties eq ""} {
      error "no tie net with room for two pins"
    }
    set output [$gate getFirstOutput]
    set output_net [$output getNet]
    add_edit "free [$gate getName]"
    add_edit "take [$spare getName]"
    edit [list $spare] {
      foreach pin {A B} {
        set net [[$gate findITerm $pin] getNet]
        set spare_pin [$spare findITerm $pin]
        edit [list [$spare_pin getNet]] {
          $spare_pin disconnect
        }
        $spare_pin connect $net
        [$gate findITerm $pin] disconnect
        [$gate findITerm $pin] connect $ties
        add_edit "rewire [$spare getName] $pin [$net getName]"
      }
      $output disconnect
      [$spare getFirstOutput] disconnect
      [$spare getFirstOutput] connect $output_net
      add_edit "drive [$spare getName] [[[$spare getFirstOutput] getMTerm] getName] [$output_net getName]"
    }
    $spare setDoNotTouch 0
  }
  untaken {
    # UNTAKEN SPARE LOADED
    # A functional pin moves onto the output of a spare that no take line names.
    set gate [free_spare $groups nand2]
    set output [$gate getFirstOutput]
    set load [functional_load $block]
    set net [$output getNet]
    edit [list $gate] {
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$gate getName]_loaded"]
        $output connect $net
      }
    }
    edit [list [$load getInst] [$load getNet] $net] {
      $load disconnect
      $load connect $net
    }
    puts "connected [[$load getInst] getName]/[[$load getMTerm] getName] to [$gate getName]/[[$output getMTerm] getName]"
    expect [$gate getName]
    expect "spares in use that no take line names"
  }
  tied {
    # TAKEN SPARE STILL TIED
    set spare [free_spare $groups xor2]
    add_edit "take [$spare getName]"
    expect [$spare getName]
    expect "taken spares not in use"
  }
  loaded {
    # FREED GATE STILL LOADED
    set gate [[functional_load $block] getInst]
    add_edit "free [$gate getName]"
    expect [$gate getName]
    expect "freed gates not tied and unloaded"
  }
  default {
    error "unknown case $kind"
  }
}
if {[info exists ::env(CASE_EDITS_OUT)] && $::env(CASE_EDITS_OUT) ne ""} {
  set stream [open $::env(CASE_EDITS_OUT) w]
  puts $stream [join $edit_lines \n]
  close $stream
}
write_db $out
