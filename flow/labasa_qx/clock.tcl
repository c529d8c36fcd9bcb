source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir [file normalize $::env(STAGE_DIR)]
  set report_dir $build_dir/reports
  file mkdir $report_dir
}
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

load_stage $build_dir/3_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins "[$inst getName]/$name"
  }
}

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

# insert_buffer numbers its names, and the later steps find them by name
proc rename_inserted {load_pin net_name inst_name} {
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_of_load term_of_load
  set net [[[$block findInst $inst_of_load] findITerm $term_of_load] getNet]
  set driver [[$net getFirstOutput] getInst]
  $net rename $net_name
  $driver rename $inst_name
}

proc pin_net {name} {
  lassign [split $name /] inst_name term_name
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getNet]
}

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
    rename_inserted [lindex $pins 0] $name $name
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
report_clock_arrivals "SRAM lead set"

# CLK_CFG DELAY
# clk_cfg has few registers, so its tree is shorter than clk_core's. Delay
# cells at its root bring its mean within 150 ps of clk_core's.
set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_x [expr {([$cfg_box xMax] + 20 * $dbu) / double($dbu)}]
set cfg_y [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $dbu}]
for {set step 0} {$step < 12} {incr step} {
  set late_by [expr {$mean_arrival(clk_core,slow) - $mean_arrival(clk_cfg,slow)}]
  if {$late_by < 0.05} break
  set cell [expr {$late_by > 1.0 ? "sg13g2_dlygate4sd3_1" : ($late_by > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
  set loads {}
  foreach iterm [$cfg_net getITerms] { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  insert_buffer -buffer_cell $cell -net [$cfg_net getName] -load_pins [get_pins $loads] -location [list $cfg_x $cfg_y] \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay
  rename_inserted [lindex $loads 0] clk_cfg_delay_$step clk_cfg_delay_$step
  estimate_parasitics -placement
  report_clock_arrivals "clk_cfg delay $step ($cell, late by [format %.3f $late_by])"
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $report_dir/4_cts.skew.rpt
report_setup 4_1_cts
write_stage 4_1_cts

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again before repair.
read_constraints
estimate_parasitics -placement
repair_design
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
set file [open $report_dir/4_cts.slack.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $file [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $file [format "hold buffers %d area %.0f um2" $hold_count $hold_area]
close $file
puts [exec cat $report_dir/4_cts.slack.rpt]
report_check_types -max_slew -max_fanout -max_capacitance -violators > $report_dir/4_cts.electrical.rpt

write_stage 4_cts
