source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/stage.tcl
source $root/flow/lib/clocks.tcl
source $root/flow/lib/spares.tcl

load_stage $build_dir/3_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_pins]

# TREE
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters stay
# at 8 sinks and the root gets repeaters. The builder gives the SRAMs and the
# two clock gates a shallow tree of their own beside the register tree, and
# pads it with delay buffers to the register latency.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets

# SRAM LEAF DRIVERS
# The macro tree's leaf clusters span hundreds of microns, which leaves slow
# edges at the SRAM clock pins. Each macro gets a driver of its own beside
# its pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set groups [dict create]
  foreach pin $sram_clock_pins {
    if {[string match "[$inst getName]/*" $pin]} { dict lappend groups [[pin_net $pin] getName] $pin }
  }
  set index 0
  dict for {net_name pins} $groups {
    lassign [[[$block findInst [$inst getName]] findITerm [lindex [split [lindex $pins 0] /] 1]] getAvgXY] found x y
    set name clk_[lindex [split [$inst getName] .] 0]_$index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    rename_inserted [lindex $pins 0] ${name}_net $name
    incr index
  }
}

# Legalize tree buffers before measuring
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ARRIVALS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers below a clock gate's output, traced through the tree's buffers
proc gated_sinks {gate} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

proc report_clock_arrivals {title} {
  global sram_clock_pins
  set file [open $::report_dir/clock_arrivals.rpt a]
  puts $file "== $title"
  set fe [gated_sinks u_cg_fe.u_icg]
  set fit [gated_sinks u_cg_fit.u_icg]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_cfg} {
      set values {}
      set branch [dict create free {} fe {} fit {}]
      dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $corners $corner]} continue
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend values $time
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $fe $inst]} {
          dict lappend branch fe $time
        } elseif {[dict exists $fit $inst]} {
          dict lappend branch fit $time
        } else {
          dict lappend branch free $time
        }
      }
      lassign [stats $values] count low high mean
      set ::mean_arrival($clock,$corner) $mean
      puts $file [format "%-5s %-9s registers %5d  latency min %.3f max %.3f mean %.3f  spread %.3f" \
        $corner $clock $count $low $high $mean [expr {$high - $low}]]
      if {$clock eq "clk_core"} {
        foreach name {free fe fit} {
          lassign [stats [dict get $branch $name]] count low high mean
          puts $file [format "      branch %-4s registers %5d  latency min %.3f max %.3f mean %.3f" $name $count $low $high $mean]
        }
      }
    }
    set values {}
    foreach pin $sram_clock_pins {
      set time [pin_arrival $pin clk_core $corner]
      if {$time ne ""} { lappend values $time }
    }
    lassign [stats $values] count low high mean
    set ::mean_arrival(sram,$corner) $mean
    puts $file [format "%-5s SRAM pins %5d  latency min %.3f max %.3f mean %.3f  ahead of registers by %.3f to %.3f" \
      $corner $count $low $high $mean [expr {$::mean_arrival(clk_core,$corner) - $high}] [expr {$::mean_arrival(clk_core,$corner) - $low}]]
  }
  close $file
  puts [exec grep -A 20 "== $title" $::report_dir/clock_arrivals.rpt]
}

file delete $report_dir/clock_arrivals.rpt
report_clock_arrivals "tree as built"

# SRAM BRANCH LEAD
# Delay buffers that clock only SRAM pins come out, one at a time, until
# each SRAM leaf is 0.3 to 0.6 ns ahead of the mean register arrival.
proc downstream_sinks {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set current [lindex $insts 0]
    set insts [lrange $insts 1 end]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend insts $load
        } else {
          lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $found
}

proc sram_only_delay_buffers {pin sram_pins} {
  set chain {}
  set net [pin_net $pin]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    } else {
      set only 1
      foreach sink [downstream_sinks $inst] {
        if {$sink ni $sram_pins} { set only 0; break }
      }
      if {!$only} break
      lappend chain [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set sram_lead 0.45
set removed 0
foreach pin $sram_clock_pins {
  for {set step 0} {$step < 20} {incr step} {
    set early_by [expr {$mean_arrival(clk_core,slow) - $sram_lead - [pin_arrival $pin clk_core slow]}]
    if {$early_by > -0.06} break
    set chain [sram_only_delay_buffers $pin $sram_clock_pins]
    if {![llength $chain]} {
      puts [format "%s: %.3f late, no SRAM-only delay buffer left" $pin [expr {-$early_by}]]
      break
    }
    remove_buffers [list [lindex $chain 0]]
    incr removed
    estimate_parasitics -placement
  }
}
puts "SRAM lead: $removed delay buffers removed"

# Pins that still lead by far too much get a delay cell at their leaf. The
# placement estimate overstates long wires, so the window is wide here, and
# each pin is set on routed parasitics in the closure ECO.
set lead_edits 0
foreach pin $sram_clock_pins {
  set tag [string map {. _ / _} $pin]
  incr lead_edits [set_sram_lead $pin $mean_arrival(clk_core,slow) 0.0 0.75 $tag {estimate_parasitics -placement}]
}
puts "SRAM lead: $lead_edits leaf edits"
report_clock_arrivals "SRAM lead set"

# CLK_CFG TRUNK
# clk_cfg has few registers, so its own tree is far shorter than clk_core's.
# A trunk of sg13g2_buf_8, each driving 1,000 um of wire, makes up the
# difference at the registers where the two domains meet. Wire-heavy stages
# scale between corners as the clk_core tree does (0.65 fast over slow,
# against 0.37 for short hops and 0.56 for the tree), so one trunk serves
# both corners. Stages go in while they bring the worse corner closer.
proc crossing_core_mean {corner} {
  set registers [dict create]
  foreach {from to side} {clk_core clk_cfg start clk_cfg clk_core end} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 4 -path_delay max] {
      set pin [expr {$side eq "start" ? [[[$end path] start_path] pin] : [$end pin]}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          dict set registers "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
  set values {}
  foreach name [dict keys $registers] {
    set time [pin_arrival $name clk_core $corner]
    if {$time ne ""} { lappend values $time }
  }
  return [lindex [stats $values] 3]
}

proc trunk_error {} {
  set worst 0.0
  foreach corner {slow fast} {
    set ::trunk_late($corner) [expr {[crossing_core_mean $corner] - $::mean_arrival(clk_cfg,$corner)}]
    set worst [tcl::mathfunc::max $worst [expr {abs($::trunk_late($corner))}]]
  }
  return $worst
}

# Each stage goes in at the tree side of the trunk, alternately 1,000 um
# east of the port and back beside it.
set cfg_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_x [expr {[$cfg_box xMax] / double($dbu) + 20.0}]
set cfg_y [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $dbu}]
set trunk_hop 1000.0
set tail_net [[$block findBTerm clk_cfg] getNet]
set error [trunk_error]
puts [format "clk_cfg trunk: early by %.3f slow, %.3f fast at the crossings" $::trunk_late(slow) $::trunk_late(fast)]
for {set step 0} {$step < 24} {incr step} {
  set loads {}
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set x [expr {$cfg_x + ($step % 2 ? 0.0 : $trunk_hop)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] -location [list $x $cfg_y] \
    -buffer_name clk_cfg_trunk -net_name clk_cfg_trunk
  rename_inserted [lindex $loads 0] clk_cfg_trunk_${step}_net clk_cfg_trunk_$step
  set stage [$block findInst clk_cfg_trunk_$step]
  if {$stage eq "NULL" || [[$stage getMaster] getName] ne "sg13g2_buf_8"} {
    error "clk_cfg trunk stage $step is not in place"
  }
  set tail_net [[$stage findITerm X] getNet]
  estimate_parasitics -placement
  report_clock_arrivals "clk_cfg trunk $step"
  set next [trunk_error]
  puts [format "clk_cfg trunk %d: early by %.3f slow, %.3f fast at the crossings" $step $::trunk_late(slow) $::trunk_late(fast)]
  if {$next >= $error} {
    remove_buffers clk_cfg_trunk_$step
    estimate_parasitics -placement
    report_clock_arrivals "clk_cfg trunk $step removed"
    break
  }
  set error $next
}
set file [open $report_dir/clock_arrivals.rpt a]
puts $file [format "clk_cfg trunk: %d stages, worst corner %.3f ns from the clk_core crossing registers" $step $error]
close $file

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $report_dir/4_cts.skew.rpt
report_setup 4_1_cts
write_stage 4_1_cts

# SPARE FLOPS
# Left free for the tree builder, which stops on a dont_touch flop, and held
# from here on like the spare gates.
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}\\d+_(core|cfg)_\\d+\$" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again before repair.
# Every port that switches gets a buffer of its own here, and slew and load
# keep a margin from the tree on, the SRAM inputs' 0.595 ns among them.
read_constraints
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}
# Setup misses are left to the placement, so hold is repaired regardless.
repair_timing -hold -hold_margin 0.02 -allow_setup_violations

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# REPORTS
report_clock_arrivals "after repair"
report_setup 4_cts
report_slack 4_cts
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set file [open $report_dir/4_cts.slack.rpt a]
puts $file [format "hold buffers %d area %.0f um2" $hold_count $hold_area]
close $file
report_check_types -max_slew -max_fanout -max_capacitance -violators > $report_dir/4_cts.electrical.rpt

write_stage 4_cts
