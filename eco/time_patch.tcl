source [file join [file dirname [info script]] .. flow labasa_qx setup.tcl]
source $root/flow/lib/spares.tcl

proc fail {message} {
  puts "time patch: $message"
  exit 1
}

# INPUTS
foreach name {PATCH_DB PATCH_EDITS PATCH_CORNER PATCH_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database [file normalize $::env(PATCH_DB)]
set corner $::env(PATCH_CORNER)
if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set spef [file rootname $database]_$corner.spef
if {[info exists ::env(PATCH_SPEF)]} { set spef [file normalize $::env(PATCH_SPEF)] }
set edits_file [file normalize $::env(PATCH_EDITS)]
set out [file normalize $::env(PATCH_OUT)]
foreach path [list $database $spef $edits_file] {
  if {![file isfile $path]} { fail "no file $path" }
}
file mkdir [file dirname $out]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# EDIT LIST
set shapes {rewire 4 take 2 drive 4 free 2 tie 4}
set edits {}
set number 0
set stream [open $edits_file]
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} continue
  set verb [lindex $words 0]
  if {![dict exists $shapes $verb] || [llength $words] != [dict get $shapes $verb]} {
    fail "line $number not understood: [string trim $line]"
  }
  if {$verb eq "tie" && [lindex $words 3] ni {low high}} { fail "line $number: a tie is low or high" }
  lappend edits $number $words
}
close $stream
if {![llength $edits]} { fail "$edits_file holds no edit" }

# DESIGN
# Loaded as the flow's check loads it, one corner in the session
suppress_message STA 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

proc find_inst {name number} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "line $number: no instance $name" }
  return $inst
}

proc find_iterm {inst pin number} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "line $number: [$inst getName] has no pin $pin" }
  return $iterm
}

proc find_net {name number} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "line $number: no net $name" }
  return $net
}

proc is_spare {name} {
  return [regexp "^${::spare_prefix}\\d+_" $name]
}

# Every name is looked up before the timing is read
foreach {number words} $edits {
  lassign $words verb name pin target
  set inst [find_inst $name $number]
  if {$verb eq "take" && ![is_spare $name]} { fail "line $number: $name is not a spare" }
  if {$verb in {rewire drive tie}} { find_iterm $inst $pin $number }
  if {$verb in {rewire drive}} { find_net $target $number }
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

proc sta_pin {iterm} {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "STA has no pin $name" }
  return $pin
}

# Worst slack through a pin, or "none" for a pin that no timed path crosses
proc through {pin} {
  set worst {}
  foreach path [find_timing_paths -path_delay $::delay -through $pin -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} { return none }
  return [format "%.3f from %s to %s" {*}$worst]
}

proc design_slack {} {
  return [format "wns %.3f tns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd $::delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $::delay]]]
}

# BASE
# Every pin that an edit moves, timed before the change
set base_design [design_slack]
set base [dict create]
foreach {number words} $edits {
  lassign $words verb name pin
  set inst [find_inst $name $number]
  if {$verb in {rewire drive tie}} {
    set iterm [find_iterm $inst $pin $number]
    dict set base [$iterm getId] [through [sta_pin $iterm]]
  } elseif {$verb eq "free"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { dict set base [$iterm getId] [through [sta_pin $iterm]] }
    }
  }
}

# Tie nets of the design with room under the fanout limit, nearest first
# as the metal patch picks them. The spare groups' own ties are left alone.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc nearest_tie {iterm kind} {
  set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  lassign [centre [$iterm getInst]] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [is_spare [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] - 1 >= 8} continue
      lassign [centre $inst] tx ty
      set distance [expr {hypot($tx - $x, $ty - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  if {$best eq ""} { fail "no $kind tie net with room for [[$iterm getInst] getName]" }
  return [lindex $best 1]
}

# A spare's pins sit on dont_touch tie nets, which are lifted for the move
set moved {}
set changed_nets [dict create]
proc move {iterm net} {
  if {$iterm ni $::moved} { lappend ::moved $iterm }
  set old [$iterm getNet]
  foreach each [list $old $net] {
    if {$each eq "NULL" || $each eq ""} continue
    dict set ::changed_nets [$each getName] 1
    $each setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne ""} { $iterm connect $net }
  if {[$iterm getNet] ne $net && !($net eq "" && [$iterm getNet] eq "NULL")} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] did not move"
  }
  return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

# EDITS
set log {}
set taken {}
foreach {number words} $edits {
  lassign $words verb name pin target
  set inst [find_inst $name $number]
  switch $verb {
    take {
      $inst setDoNotTouch 0
      lappend taken $name
      lappend log "take $name"
    }
    rewire - drive {
      set iterm [find_iterm $inst $pin $number]
      set net [find_net $target $number]
      if {[is_spare $name] && $name ni $taken} { fail "line $number: $name is a spare that no take line names" }
      if {$verb eq "rewire" && ![$iterm isInputSignal]} { fail "line $number: $name/$pin is not an input" }
      if {$verb eq "drive"} {
        if {![$iterm isOutputSignal]} { fail "line $number: $name/$pin is not an output" }
        if {[llength [$net getBTerms]]} { fail "line $number: $target is a port net" }
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { fail "line $number: $target already has a driver, so free it first" }
        }
      }
      lappend log "$verb $name/$pin [move $iterm $net] -> $target"
    }
    tie {
      set iterm [find_iterm $inst $pin $number]
      if {![$iterm isInputSignal]} { fail "line $number: $name/$pin is not an input" }
      set net [nearest_tie $iterm $target]
      lappend log "tie $name/$pin [move $iterm $net] -> [$net getName]"
    }
    free {
      foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
          lappend log "free $name/$term [move $iterm ""] -> -"
        } elseif {[$iterm isInputSignal]} {
          set net [nearest_tie $iterm [expr {$term eq "RESET_B" ? "high" : "low"}]]
          lappend log "free $name/$term [move $iterm $net] -> [$net getName]"
        }
      }
    }
  }
}

# PARASITICS
# The changed nets take estimates from placement and every other net keeps
# its extracted parasitics: the estimates of all nets are written out, the
# extracted file is read over them, and then the changed nets' estimates.
set work [file rootname $out].work
file mkdir $work
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $work/estimated.spef

proc spef_name {text} {
  return [string map {\\ ""} $text]
}
set stream [open $work/estimated.spef]
set text [read $stream]
close $stream
set first [string first "\n*D_NET" $text]
if {$first < 0} { fail "estimate_parasitics wrote no net" }
set names [dict create]
foreach {all index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $first]] {
  dict set names "*$index" [spef_name $name]
}
set wanted [dict create]
dict for {name yes} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set wanted [spef_name $name] 1 }
}
set kept [string range $text 0 $first]
set found [dict create]
foreach section [split [string map [list "\n*D_NET" "\x01*D_NET"] [string range $text $first+1 end]] \x01] {
  regexp {^\*D_NET (\S+)} $section -> key
  set name [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
  if {[dict exists $wanted $name]} {
    append kept "\n" [string trimright $section] "\n"
    dict set found $name 1
  }
}
dict for {name yes} $wanted {
  if {![dict exists $found $name]} { fail "no estimate for changed net $name" }
}
# With a slash inside a flat name, a reader would look for a module there
if {[string first / [string range $kept $first end]] >= 0} {
  set kept [string map {"*DIVIDER /" "*DIVIDER |"} $kept]
}
set stream [open $work/changed.spef w]
puts $stream $kept
close $stream
file delete $work/estimated.spef

read_spef $spef
read_spef $work/changed.spef

# REPORT
set file [open $out w]
puts $file "time patch: [expr {[llength $edits] / 2}] edits from $edits_file on $database"
puts $file "time patch: $check at the $corner corner, extracted parasitics from $spef"
puts $file "time patch: [dict size $wanted] nets with estimated parasitics: [lsort [dict keys $wanted]]"
foreach line $log { puts $file "edit $line" }
foreach iterm $moved {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set before [expr {[dict exists $base [$iterm getId]] ? [dict get $base [$iterm getId]] : "-"}]
  set after [expr {[$iterm getNet] eq "NULL" ? "open" : [through [sta_pin $iterm]]}]
  puts $file "pin $name $check before $before"
  puts $file "pin $name $check after  $after"
}
puts $file "design $check $corner before $base_design"
puts $file "design $check $corner after  [design_slack]"
close $file
puts [exec cat $out]
