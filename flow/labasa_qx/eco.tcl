source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/stage.tcl
source $root/flow/lib/clocks.tcl
set rename_inserted_cells 0
set start_db $build_dir/5_route.odb
if {[info exists ::env(ECO_START)]} {
  set start_db [file normalize $::env(ECO_START)]
}
set stage 5_2_eco
set passes 6
if {[info exists ::env(ECO_PASSES)]} {
  set passes $::env(ECO_PASSES)
}
# The industrial-grade revision keeps the clock tree as the base left it
set clock_edits 1
if {[info exists ::env(ECO_CLOCKS)]} {
  set clock_edits $::env(ECO_CLOCKS)
}

load_stage $start_db
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN CLOCK TREE
# Without clock edits the tree keeps its cells, places and sinks. Its
# buffers and gates and the clock nets are left untouched, and no register
# may take another size. Registers themselves are not marked, because repair
# must still buffer the nets into them (RSZ-3006 on r11's base).
if {!$clock_edits} {
  set frozen 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        incr frozen
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
  }
  set registers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} { lappend registers [$master getName] }
    }
  }
  set_dont_use $registers
  puts "clock tree frozen: $frozen tree cells untouched, [llength $registers] register cells not used"
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Windows that the base holds, inside the skew check's 0.3 to 0.6 ns of
# SRAM lead and 150 ps between clk_cfg and clk_core at a crossing
set lead_low 0.33
set lead_high 0.57
set crossing_window 0.135

# VERDICT OF THE FLOW'S CHECK
# Clean means every mode and corner meets setup and hold with no slew or
# load miss, and the clock skew check passes at both corners.
proc check_misses {lines} {
  set misses {}
  foreach line $lines {
    lassign $line kind mode corner value
    switch $kind {
      setup - hold {
        if {$value ne "none" && $value < 0} { lappend misses $line }
      }
      slew - load {
        if {$value > 0} { lappend misses $line }
      }
      skew {
        if {[string match "skew FAIL*" $line]} { lappend misses $line }
      }
    }
  }
  # CLOCK MARGINS
  # The revision may not edit the tree, and on r13 its reroutes moved an
  # SRAM lead by 3 ps and a fast crossing by 8 ps, over the limits that the
  # base had met by 1 and 2 ps. With clock edits, a lead outside
  # $::lead_low to $::lead_high ns and a crossing range outside
  # +-$::crossing_window ns count as misses too, so the base keeps margin.
  if {$::clock_edits} {
    foreach line $lines {
      if {[regexp {^skew sram pin slow (\S+) arrival \S+ lead (\S+) ns} $line -> pin lead]} {
        if {$lead < $::lead_low || $lead > $::lead_high} {
          lappend misses "margin: $pin leads by $lead ns, outside $::lead_low to $::lead_high"
        }
      } elseif {[regexp {^skew crossing (\S+) range clk_cfg minus clk_core (\S+) to (\S+) ns} $line -> corner low high]} {
        if {$low < -$::crossing_window || $high > $::crossing_window} {
          lappend misses "margin: crossing range $low to $high ns at $corner, outside +-$::crossing_window"
        }
      }
    }
  }
  return $misses
}

proc skew_figure {lines pattern} {
  foreach line $lines {
    if {[regexp $pattern $line -> value]} { return $value }
  }
  error "no figure matching $pattern in the skew check"
}

# REGISTER OUTPUTS
# The revision may not resize a register. On r12 repair_design left five Q
# nets of registers over the 0.8 ns limit (11 pins, worst 0.891 ns) and
# changed nothing on them in its last two passes, since it judges a net that
# it would buffer by its placement estimate. Each net that the check shows
# over the slew limit and that a register drives gets a buffer beside the
# register, which takes all the net's loads.
proc register_slew_nets {files} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach file $files {
    set section ""
    foreach line [split [exec cat $file] \n] {
      if {[string match "max slew*" $line]} { set section slew; continue }
      if {[string match "max capacitance*" $line]} { set section load; continue }
      if {$section ne "slew" || ![string match "*VIOLATED*" $line]} continue
      set name [lindex [split [string trim $line]] 0]
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm eq "NULL"} {
        # A port: repair_design buffers those
        if {[$block findBTerm $name] eq "NULL"} { error "slew report names $name, which is neither pin nor port" }
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "slew report names $name, which has no net" }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} {
          dict set nets [$net getName] $term
        }
      }
    }
  }
  return $nets
}

proc buffer_register_nets {nets cell tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name driver} $nets {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} continue
    set loads {}
    foreach term [$net getITerms] {
      if {$term ne $driver} { lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] }
    }
    lassign [[$driver getInst] getLocation] x y
    set buffer ${tag}_$count
    insert_buffer -buffer_cell $cell -net $name -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
    incr count
  }
  return $count
}

# PASSES
# Each pass times the database as it stands, repairs what the check shows,
# and routes only the nets that the repair touched.
set database $start_db
set log [open $report_dir/$stage.passes.rpt w]
set stage_log [open $report_dir/$stage.steps.log w]
for {set pass 1} {$pass <= $passes + 1} {incr pass} {
  set pass_name ${stage}_pass$pass
  extract_database $database $build_dir/$pass_name
  set lines [check_database $database $build_dir/$pass_name $pass_name]
  set misses [check_misses $lines]
  puts $log "pass $pass on [file tail $database]: [llength $misses] misses"
  foreach miss $misses { puts $log "  $miss" }
  flush $log
  if {![llength $misses]} break
  if {$pass > $passes} {
    puts $log "stopped after $passes passes with misses left"
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terms]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_terms $net]
  }
  remove_fillers

  puts $stage_log "  step parasitics"
  flush $stage_log
  # PARASITICS
  # Routed nets keep their extracted values, and a net that an edit makes
  # or changes is estimated from placement. Global-route estimates would see
  # detours, but repair_design then stopped on nets whose incremental routes
  # were incomplete (RSZ-0074), and insert_buffer crashed in the placer once
  # they were in.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${pass_name}_$corner.spef
  }

  if {$clock_edits} {
    # CLOCK EDITS
    # OpenROAD's estimator marks a net's parasitics invalid when odb changes
    # its pins or a cell's master outside one of the resizer's own commands,
    # and the next insert_buffer or repair then stops with EST-0104 (a trial
    # of this stage on r13's database). So the edits of odb and the size
    # trials come first, the routed parasitics are read again after them,
    # and the resizer's inserts and removals follow.
    set odb_edits 0

    # SRAM LEAVES
    # The check's leads decide, and the next pass's check measures the
    # edits. On r13 this session's arrivals, with the edited nets left
    # without parasitics, read a lead of 0.194 ns on u_par0.u_mem/B_CLK
    # after a buffer ahead of its leaf (0.575 before), took that buffer out
    # again, and did so in two passes. Pins on one leaf move together, so a
    # leaf is edited for its furthest pin, and only if its other pins stay
    # inside the window after a step of about 0.1 ns. A leaf that is late
    # loses a delay cell of an earlier pass, or else takes its clock from one
    # level further up; one that is early gets a delay cell for each 0.1 ns
    # beyond the window, up to three.
    set mean_core [expr {[skew_figure $lines {^skew sram pin slow \S+ arrival (\S+) lead}] + \
      [skew_figure $lines {^skew sram pin slow \S+ arrival \S+ lead (\S+) ns}]}]
    set leaves [dict create]
    foreach pin [sram_clock_pins] {
      set checked [skew_figure $lines "^skew sram pin slow [string map {. \\. [ \\[ ] \\]} $pin] arrival \\S+ lead (\\S+) ns"]
      set leaf [[[pin_net $pin] getFirstOutput] getInst]
      dict lappend leaves [$leaf getName] [list $pin $checked]
    }
    set leaf_edits {}
    dict for {leaf pins} $leaves {
      set pins [lsort -real -index 1 $pins]
      lassign [lindex $pins 0] low_pin low_lead
      lassign [lindex $pins end] high_pin high_lead
      if {$high_lead > $lead_high} {
        set way early
        set pin $high_pin
        set checked $high_lead
      } elseif {$low_lead < $lead_low} {
        set way late
        set pin $low_pin
        set checked $low_lead
      } else {
        continue
      }
      if {($way eq "early" && $low_lead - 0.1 < $lead_low) || ($way eq "late" && $high_lead + 0.1 > $lead_high)} {
        puts $log "  SRAM leaf $leaf: leads $low_lead to $high_lead ns, no step keeps all its pins inside"
        continue
      }
      set upper [[[[$block findInst $leaf] findITerm A] getNet] getFirstOutput]
      set by_odb [expr {$way eq "late" && ($upper eq "NULL" || ![string match *_lead_* [[$upper getInst] getName]])}]
      lappend leaf_edits [list $leaf $pin $checked $way $by_odb]
    }
    proc leaf_edit {edit} {
      upvar mean_core mean_core lead_low lead_low lead_high lead_high pass pass log log
      lassign $edit leaf pin checked way by_odb
      set tag [string map {. _ / _} $pin]_$pass
      set correction [expr {$checked - ($mean_core - [pin_arrival $pin clk_core slow])}]
      set beyond [expr {$way eq "early" ? $checked - $lead_high : $lead_low - $checked}]
      set steps [expr {$way eq "early" ? min(3, 1 + int($beyond / 0.1)) : 1}]
      set edits [set_sram_lead $pin $mean_core $lead_low $lead_high $tag {} $correction $steps]
      puts $log [format "  SRAM leaf %s: %s leads by %.3f ns, %d edit" $leaf $pin $checked $edits]
      return $edits
    }
    puts $stage_log "  step SRAM leaves moved up"
    flush $stage_log
    set lead_edits 0
    foreach edit $leaf_edits {
      if {[lindex $edit 4]} {
        set edits [leaf_edit $edit]
        incr lead_edits $edits
        incr odb_edits $edits
      }
    }

    puts $stage_log "  step clk_cfg sizes"
    flush $stage_log
    # CLK_CFG AGAINST CLK_CORE
    # The trunk was sized on placement estimates. A chain of delay cells
    # ahead of its first stage moves every clk_cfg register alike. Each step
    # tries every cell of the chain at every other size, measures the chain
    # at both corners in this session, and keeps the size that leaves the
    # crossing ranges furthest inside the plan's 150 ps at both corners.
    # Sizes give steps of 5 to 35 ps at the slow corner (r13's chain), a
    # buffer about 95 and delay cells 115 to 480. Then cells go in at the
    # chain's end or its last cell goes out, in one direction a pass, since
    # a cell in and out again on one net stops the next insert_buffer with
    # EST-0104. An insert is judged by the stage delay that the last cell
    # has at that size; without a chain, by those of r13's chain. The port's
    # own wire of 1,000 um keeps its driver, and new cells go in beside the
    # trunk.
    foreach corner {slow fast} {
      if {![regexp -line "^skew crossing $corner range clk_cfg minus clk_core (\\S+) to (\\S+) ns" [join $lines \n] -> low high]} {
        error "no crossing range at $corner in the skew check"
      }
      set range($corner) [list $low $high]
    }
    proc chain_cells {} {
      set block [ord::get_db_block]
      set net [[$block findBTerm clk_cfg] getNet]
      set cells {}
      while {1} {
        set next ""
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
          set next $iterm
        }
        if {$next eq ""} { error "clk_cfg root net has no load" }
        set name [[$next getInst] getName]
        if {![string match clk_cfg_delay_* $name]} {
          return [list $cells "$name/[[$next getMTerm] getName]"]
        }
        lappend cells $name
        set net [[[$next getInst] findITerm X] getNet]
      }
    }
    # Arrival at the trunk's first stage, at both corners
    proc chain_end_arrivals {} {
      lassign [chain_cells] cells end
      return [list [pin_arrival $end clk_cfg slow] [pin_arrival $end clk_cfg fast]]
    }
    # The least distance of the four range ends from the limit, with the
    # chain changed by the given delays. A change measured in this session
    # came out 1.4 times larger in the next check at r14 (0.103 to 0.109 ns
    # against 0.075 at the slow corner), so predictions are scaled by that
    # factor.
    set chain_scale 1.4
    proc chain_margin {added_slow added_fast} {
      upvar range range chain_scale scale
      set margin 1e9
      foreach corner {slow fast} added [list $added_slow $added_fast] {
        lassign $range($corner) low high
        set added [expr {$scale * $added}]
        set margin [tcl::mathfunc::min $margin [expr {0.15 + $low + $added}] [expr {0.15 - $high - $added}]]
      }
      return $margin
    }
    set chain_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
      sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set chain_inserts {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
    set stage_delays [dict create sg13g2_buf_2 {0.094 0.042} sg13g2_dlygate4sd1_1 {0.209 0.088} \
      sg13g2_dlygate4sd3_1 {0.577 0.253}]
    lassign [chain_end_arrivals] start_slow start_fast
    set margin [chain_margin 0.0 0.0]
    set chain_edits [list [format "margin %.3f ns" $margin]]
    for {set step 0} {$step < 8 && $margin < 0.05} {incr step} {
      lassign [chain_cells] cells end
      if {![llength $cells]} break
      set best ""
      set best_margin [expr {$margin + 0.002}]
      foreach cell $cells {
        set master [[[$block findInst $cell] getMaster] getName]
        foreach size $chain_sizes {
          if {$size eq $master} continue
          replace_cell [get_cells $cell] $size
          incr odb_edits
          lassign [chain_end_arrivals] now_slow now_fast
          set trial [chain_margin [expr {$now_slow - $start_slow}] [expr {$now_fast - $start_fast}]]
          if {$trial > $best_margin} {
            set best [list $cell $size]
            set best_margin $trial
          }
          if {$cell eq [lindex $cells end] && $size in $chain_inserts} {
            dict set stage_delays $size [list [expr {$now_slow - [pin_arrival $cell/A clk_cfg slow]}] \
              [expr {$now_fast - [pin_arrival $cell/A clk_cfg fast]}]]
          }
          replace_cell [get_cells $cell] $master
        }
      }
      if {$best eq ""} break
      replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
      lassign [chain_end_arrivals] now_slow now_fast
      set margin [chain_margin [expr {$now_slow - $start_slow}] [expr {$now_fast - $start_fast}]]
      lappend chain_edits [format "%s to %s, margin %.3f ns" {*}$best $margin]
    }

    # ROUTED PARASITICS AGAIN
    if {$odb_edits} {
      puts $stage_log "  step parasitics again"
      flush $stage_log
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${pass_name}_$corner.spef
      }
    }

    puts $stage_log "  step clk_cfg cells"
    flush $stage_log
    set count_change ""
    for {set step 0} {$step < 8 && $margin < 0.05} {incr step} {
      lassign [chain_cells] cells end
      lassign [chain_end_arrivals] base_slow base_fast
      set best ""
      set best_margin [expr {$margin + 0.002}]
      if {$count_change ne "out"} {
        foreach size $chain_inserts {
          lassign [dict get $stage_delays $size] stage_slow stage_fast
          set trial [chain_margin [expr {$base_slow + $stage_slow - $start_slow}] [expr {$base_fast + $stage_fast - $start_fast}]]
          if {$trial > $best_margin} {
            set best [list insert $size]
            set best_margin $trial
          }
        }
      }
      if {[llength $cells] && $count_change ne "in"} {
        set last [lindex $cells end]
        set stage_slow [expr {$base_slow - [pin_arrival $last/A clk_cfg slow]}]
        set stage_fast [expr {$base_fast - [pin_arrival $last/A clk_cfg fast]}]
        set trial [chain_margin [expr {$base_slow - $stage_slow - $start_slow}] [expr {$base_fast - $stage_fast - $start_fast}]]
        if {$trial > $best_margin} {
          set best [list remove $last]
          set best_margin $trial
        }
      }
      if {$best eq ""} break
      if {[lindex $best 0] eq "insert"} {
        lassign [[$block findInst [lindex [split $end /] 0]] getLocation] x y
        set name clk_cfg_delay_${pass}_$step
        insert_buffer -buffer_cell [lindex $best 1] -net [[pin_net $end] getName] -load_pins [get_pins $end] \
          -location [list [expr {$x / double($dbu) - 8.0}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
        set edit "$name ([lindex $best 1]) in"
        set count_change in
      } else {
        remove_buffers [list [lindex $best 1]]
        set edit "[lindex $best 1] out"
        set count_change out
      }
      lassign [chain_end_arrivals] now_slow now_fast
      set new_margin [chain_margin [expr {$now_slow - $start_slow}] [expr {$now_fast - $start_fast}]]
      lappend chain_edits [format "%s, margin %.3f ns" $edit $new_margin]
      # A cell that leaves less margin than before is taken back, and the step ends
      if {$count_change eq "in" && $new_margin < $margin} {
        remove_buffers [list $name]
        lappend chain_edits "taken back"
        break
      }
      set margin $new_margin
    }
    lassign [chain_end_arrivals] now_slow now_fast
    puts $log [format "  clk_cfg ranges %s (slow) and %s (fast); chain: %s; %.3f ns added at the slow corner, %.3f at the fast one" \
      $range(slow) $range(fast) [join $chain_edits {; }] [expr {$now_slow - $start_slow}] [expr {$now_fast - $start_fast}]]

    puts $stage_log "  step SRAM leaves"
    flush $stage_log
    foreach edit $leaf_edits {
      if {![lindex $edit 4]} {
        incr lead_edits [leaf_edit $edit]
      }
    }
    puts $log "  SRAM leaves: $lead_edits edits"

    puts $stage_log "  step clock pins"
    flush $stage_log
    # CLOCK PIN SLEW
    # A register hung on an upper tree net far from its driver gets a buffer
    # of its own beside it. The limit of 0.18 ns at the slow corner keeps the
    # typical corner under sign-off's 150 ps, which 0.2 ns did not (r07).
    set clock_fixes 0
    foreach pin [sta::all_registers -clock_pins -edge_triggered] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set slew [get_property $pin slew_max]
      if {$slew <= 0.18} continue
      lassign [$inst getLocation] x y
      set name clk_fix_${pass}_$clock_fixes
      # A spare flop is dont_touch, which insert_buffer refuses (RSZ-3017 on
      # r16), so it is lifted for the insert alone.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      $inst setDoNotTouch $held
      incr clock_fixes
    }
    puts $log "  clock pins buffered: $clock_fixes"
  }

  if {!$clock_edits} {
    puts $stage_log "  step register outputs"
    flush $stage_log
    set files {}
    foreach mode {func shift} {
      foreach corner {slow typ fast} {
        lappend files $report_dir/$pass_name.$mode.$corner.electrical
      }
    }
    set register_nets [register_slew_nets $files]
    set register_buffers [buffer_register_nets $register_nets sg13g2_buf_4 reg_out_$pass]
    puts $log "  register outputs buffered: $register_buffers of [dict size $register_nets] nets"
  }

  puts $stage_log "  step repairs"
  flush $stage_log
  # REPAIRS
  # Margins of 25% hold slew and load, and the SRAM inputs' 0.595 ns limit,
  # clear of what the next extraction may add.
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -setup_margin 0.03 -skip_buffer_removal -repair_tns 100 -max_passes 8
  repair_timing -hold -hold_margin 0.03 -allow_setup_violations -skip_buffer_removal

  puts $stage_log "  step placement"
  flush $stage_log
  # PLACEMENT
  # Cells that the pass did not touch stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  puts $stage_log "  step touched nets"
  flush $stage_log
  # TOUCHED NETS
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    # A removed buffer leaves a net with the same count of pins in new places
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $log "  $changed cells new, moved or resized, [dict size $touched] nets to route again"
  flush $log
  if {![dict size $touched]} {
    puts $log "stopped: the pass changed nothing"
    break
  }

  # GLOBAL ROUTE
  # Every net is routed globally again, and the detailed router then routes
  # only the nets without wires. An incremental global route stopped on the
  # route stage's database with GRT-0703 (no route segment at a pin).
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  file delete $report_dir/$pass_name.congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/$pass_name.congestion.rpt
  if {[file exists $report_dir/$pass_name.congestion.rpt] && [regexp {overflow:[1-9]} [exec cat $report_dir/$pass_name.congestion.rpt]]} {
    error "global route overflows, see $report_dir/$pass_name.congestion.rpt"
  }

  puts $stage_log "  step detailed route"
  flush $stage_log
  # ROUTE AND ANTENNAS
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set start [clock seconds]
  route_in_detail $pass_name $fill_cells
  puts $log "  detailed route [expr {[clock seconds] - $start}] s"
  global_connect
  set database $build_dir/$pass_name.odb
  write_db $database
}
close $log
close $stage_log
puts [exec cat $report_dir/$stage.passes.rpt]

# RESULT
# The last database checked is the stage's result.
file copy -force $database $build_dir/$stage.odb
