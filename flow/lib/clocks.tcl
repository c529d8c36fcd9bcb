# NAMES
# insert_buffer numbers its names, and the later steps find them by name.
# A net never takes its driver's name, because SPEF readers then take the
# net's nodes for the instance's pins and drop its parasitics.
proc rename_inserted {load_pin net_name inst_name} {
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_of_load term_of_load
  set net [[[$block findInst $inst_of_load] findITerm $term_of_load] getNet]
  set driver [[$net getFirstOutput] getInst]
  $net rename $net_name
  $driver rename $inst_name
}

# The detailed router keeps the names of cells made in its session, so an
# ECO that routes more than once leaves insert_buffer's numbered names.
set rename_inserted_cells 1

proc pin_net {name} {
  lassign [split $name /] inst_name term_name
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getNet]
}

proc stats {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0 0 0] }
  set sum [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $count}]]
}

proc pin_arrival {name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock $corner]} { return "" }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend pins "[$inst getName]/$name"
    }
  }
  return $pins
}

# SRAM LEAF LEAD
# Each SRAM leaf driver is moved until its pins lead the mean register
# arrival by low to high at the slow corner. An early leaf gets a delay cell
# ahead of its driver, and a late one takes its clock from one level further
# up the tree, where that net has room for another load. The caller passes
# the command that brings parasitics up to date after each edit, and the
# correction from this session's lead to the one that a check measured, and
# the most edits to make before the next check measures again.
proc leaf_input_net {driver} {
  return [[$driver findITerm A] getNet]
}

proc set_sram_lead {pin mean low high tag update {correction 0.0} {max_edits 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {($low + $high) / 2.0}]
  set edits 0
  set direction ""
  for {set step 0} {$step < 8 && $edits < $max_edits} {incr step} {
    set arrival [pin_arrival $pin clk_core slow]
    if {$arrival eq ""} { error "no clk_core arrival at $pin" }
    set lead [expr {$mean - $arrival + $correction}]
    # Once delayed, a leaf goes on to the middle of the window
    set ceiling [expr {$edits ? $target + 0.05 : $high}]
    if {$lead >= $low && $lead <= $ceiling} break
    set driver [[[pin_net $pin] getFirstOutput] getInst]
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    # One direction a call, so that a leaf does not swing about its window
    set way [expr {$lead > $ceiling ? "later" : "earlier"}]
    if {$direction ne "" && $way ne $direction} break
    set direction $way
    if {$lead > $ceiling} {
      set excess [expr {$lead - $target}]
      set cell [expr {$excess > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
      set name ${tag}_lead_$edits
      insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list [get_pins [$driver getName]/A]] \
        -location [list [expr {$x / double($dbu) - 8.0}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      if {$::rename_inserted_cells} {
        rename_inserted [$driver getName]/A ${name}_net $name
      }
      puts [format "%s: lead %.3f ns, %s ahead of %s" $pin $lead $cell [$driver getName]]
    } else {
      set upper_driver [[$input getNet] getFirstOutput]
      if {$upper_driver eq "NULL"} break
      # A delay cell of an earlier round comes out first
      set upper_name [[$upper_driver getInst] getName]
      if {[string match *_lead_* $upper_name]} {
        remove_buffers [list $upper_name]
        puts [format "%s: lead %.3f ns, %s removed" $pin $lead $upper_name]
        incr edits
        eval $update
        continue
      }
      set upper [[$upper_driver getInst] findITerm A]
      if {$upper eq "NULL" || [$upper getNet] eq "NULL"} break
      set upper_net [$upper getNet]
      # A net far from the leaf would bring a long wire of its own
      lassign [[$upper_driver getInst] getLocation] upper_x upper_y
      if {abs($upper_x - $x) + abs($upper_y - $y) > 150 * $dbu} {
        puts [format "%s: lead %.3f ns, no upper tree net near its leaf" $pin $lead]
        break
      }
      set loads 0
      foreach iterm [$upper_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads >= 8 || [llength [$upper_net getBTerms]] > 0} {
        puts [format "%s: lead %.3f ns, no room one level up" $pin $lead]
        break
      }
      set old_net [$input getNet]
      $input disconnect
      $input connect $upper_net
      # A tree buffer left without loads goes
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        set orphan [$upper_driver getInst]
        foreach iterm [$orphan getITerms] { $iterm disconnect }
        odb::dbNet_destroy $old_net
        odb::dbInst_destroy $orphan
      }
      puts [format "%s: lead %.3f ns, %s now on %s" $pin $lead [$driver getName] [$upper_net getName]]
    }
    incr edits
    eval $update
  }
  return $edits
}
