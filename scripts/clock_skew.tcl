set root [file normalize [file join [file dirname [info script]] ..]]
set sram_early_min 0.3
set sram_early_max 0.6
set crossing_limit 0.150

proc fail {message} {
  puts "FAIL clock skew: $message"
  exit 1
}

# CORNERS
# Each corner is measured in an OpenROAD session of its own, because a
# session with both corners mixes their latencies on generated clocks.
if {![info exists ::env(CHECK_CORNER)]} {
  if {![info exists ::env(CHECK_DB)]} {
    fail "CHECK_DB names no database"
  }
  set failures 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(FIGURE|PASS|FAIL|pass|group|crossing|sram|parasitics)} $line]} {
        puts $line
      }
    }
    if {$status != 0 || ![regexp -line "^PASS clock skew $corner" $output]} {
      puts "FAIL clock skew: $corner corner did not pass"
      incr failures
    }
  }
  unset ::env(CHECK_CORNER)
  if {$failures > 0} {
    exit 1
  }
  puts "PASS clock skew: slow and fast corners"
  exit 0
}

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
if {![file readable $database]} {
  fail "no database $database"
}

source $root/flow/labasa_qx/setup.tcl
source $root/flow/lib/openroad.tcl

proc load_design {corner database} {
  global root
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $root/flow/labasa_qx/func.sdc
  set_propagated_clock [all_clocks]
  # Arrivals are compared without the OCV derates, which only widen both ends alike.
  unset_timing_derate

  set spef_variable CHECK_SPEF_[string toupper $corner]
  if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    return "extracted from $::env($spef_variable)"
  }
  set_parasitics_model
  estimate_parasitics -placement
  return "estimated from placement"
}

# CLOCK SOURCES
# A sink's branch is traced back through single-input cells to a port,
# passing through at most one clock gate on the way.
proc trace_branch {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $gate]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list none $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      if {$gate ne ""} {
        return [list other $gate]
      }
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }

    # Buffers, inverters and delay cells pass the clock on
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [list other $gate]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list other $gate]
}

# Latest arrival of the rising edge at a pin, from its clock's edge
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc statistics {values} {
  set count [llength $values]
  set sum [tcl::mathop::+ 0.0 {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count [expr {$sum / $count}] $low $high]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc measure {corner database} {
  global sram_early_min sram_early_max crossing_limit
  set parasitics [load_design $corner $database]
  puts "parasitics $parasitics"
  set block [ord::get_db_block]

  set clock_buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      incr clock_buffers
    }
  }
  if {$clock_buffers == 0} {
    error "no clock tree buffers (clkbuf_*) in $database, expected a database after CTS"
  }
  sta::worst_slack_cmd max

  # REGISTER SINKS
  set groups {}
  set register_arrival {}
  set missing 0
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [trace_branch $iterm] port gate
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    set group [expr {$gate eq "" ? "$port" : "$port/$gate"}]
    dict lappend groups $group $time
    dict set register_arrival [$inst getName] $time
  }
  if {$missing > 0} {
    error "$missing register clock pins have no propagated clock arrival"
  }
  foreach port {clk_core clk_cfg} {
    if {![dict exists $groups $port]} {
      error "no register clocked from $port"
    }
  }

  # SRAM SINKS
  set sram_times {}
  set sram_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] not found in timing"
      }
      set time [arrival $pin]
      if {$time eq ""} {
        error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock arrival"
      }
      lappend sram_times $time
      dict set sram_pins "[$inst getName]/[[$iterm getMTerm] getName]" $time
    }
  }
  if {[llength $sram_times] == 0} {
    error "no SRAM clock pins found"
  }

  # SKEW AND INSERTION BY GROUP
  set core_times {}
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    lassign [statistics $times] count mean low high
    puts [format "group %-28s %6d sinks  insertion mean %s min %s max %s  skew %s ns" \
      $group $count [ns $mean] [ns $low] [ns $high] [ns [expr {$high - $low}]]]
    set key [string map {/ _ . _} $group]
    puts "FIGURE clock_skew_${key}_${corner}_ns [ns [expr {$high - $low}]]"
    puts "FIGURE clock_insertion_${key}_${corner}_ns [ns $mean]"
    if {[string match clk_core* $group]} {
      lappend core_times {*}$times
    }
  }
  lassign [statistics $core_times] count core_mean
  lassign [statistics $sram_times] count sram_mean low high
  puts [format "group %-28s %6d sinks  insertion mean %s min %s max %s  skew %s ns" \
    SRAM $count [ns $sram_mean] [ns $low] [ns $high] [ns [expr {$high - $low}]]]
  set early [expr {$core_mean - $sram_mean}]
  puts "sram clock pins [ns $early] ns ahead of the mean clk_core register arrival [ns $core_mean] ns"
  puts "FIGURE sram_clock_early_${corner}_ns [ns $early]"

  # Each SRAM pin is held to the window, not only their mean
  set sram_misses 0
  dict for {name time} $sram_pins {
    set lead [expr {$core_mean - $time}]
    set verdict ""
    if {$corner eq "slow" && ($lead < $sram_early_min * 1e-9 || $lead > $sram_early_max * 1e-9)} {
      set verdict " outside the window"
      incr sram_misses
    }
    puts "sram pin $corner $name arrival [ns $time] lead [ns $lead] ns$verdict"
  }

  # CROSSINGS
  # Each register pair of a timed path between the two domains, worst paths first.
  set pairs 0
  set differences {}
  set worst 0.0
  set worst_pair ""
  set cfg_crossing {}
  set core_crossing {}
  foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 4 -path_delay max]
    foreach end $ends {
      set start [[$end path] start_path]
      if {$start eq "NULL"} continue
      set start_inst [[sta::sta_to_db_inst [[$start pin] instance]] getName]
      set end_inst [[sta::sta_to_db_inst [[$end pin] instance]] getName]
      if {![dict exists $register_arrival $start_inst] || ![dict exists $register_arrival $end_inst]} continue
      set start_time [dict get $register_arrival $start_inst]
      set end_time [dict get $register_arrival $end_inst]
      if {$from eq "clk_cfg"} {
        set difference [expr {$start_time - $end_time}]
        dict set cfg_crossing $start_inst $start_time
        dict set core_crossing $end_inst $end_time
      } else {
        set difference [expr {$end_time - $start_time}]
        dict set core_crossing $start_inst $start_time
        dict set cfg_crossing $end_inst $end_time
      }
      incr pairs
      lappend differences $difference
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pair "$start_inst -> $end_inst"
      }
    }
  }
  if {$pairs == 0} {
    error "no timed register path between clk_core and clk_cfg"
  }
  lassign [statistics [dict values $cfg_crossing]] cfg_count cfg_mean
  lassign [statistics [dict values $core_crossing]] core_count core_crossing_mean
  puts [format "crossing %s %d paths, %d clk_cfg and %d clk_core registers, mean insertion clk_cfg %s clk_core %s ns" $corner \
    $pairs $cfg_count $core_count [ns $cfg_mean] [ns $core_crossing_mean]]
  puts "crossing worst clk_cfg minus clk_core insertion [ns $worst] ns on $worst_pair"
  puts "crossing $corner range clk_cfg minus clk_core [ns [tcl::mathfunc::min {*}$differences]] to [ns [tcl::mathfunc::max {*}$differences]] ns"
  puts "FIGURE crossing_insertion_difference_${corner}_ns [ns $worst]"

  # VERDICTS
  set failures 0
  if {abs($worst) <= $crossing_limit * 1e-9} {
    puts "pass: clk_cfg and clk_core insertion within $crossing_limit ns at every crossing pair ($corner)"
  } else {
    puts "FAIL: clk_cfg and clk_core insertion differ by [ns $worst] ns on $worst_pair, limit $crossing_limit ns ($corner)"
    incr failures
  }
  if {$corner eq "slow"} {
    if {$sram_misses == 0} {
      puts "pass: every SRAM clock pin leads by $sram_early_min to $sram_early_max ns"
    } else {
      puts "FAIL: $sram_misses SRAM clock pins lead by less than $sram_early_min or more than $sram_early_max ns"
      incr failures
    }
  }
  return $failures
}

if {[catch {measure $corner $database} result]} {
  fail "$corner: $result"
}
if {$result > 0} {
  fail "$corner: $result of the checks above"
}
puts "PASS clock skew $corner"
