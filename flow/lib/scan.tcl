proc scan_cell_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    dict set pins [[$iterm getMTerm] getName] $iterm
  }
  return $pins
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Output net of a flop, created where Q drives nothing yet
proc flop_output {block inst} {
  set q [dict get [scan_cell_pins $inst] Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc ordered_by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  # Snake through 20 um columns so that each hop stays short
  set column [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sorted [lsort -command [list compare_snake $column] $keyed]
  return [lmap item $sorted {lindex $item 2}]
}

proc compare_snake {column a b} {
  set column_a [expr {[lindex $a 0] / $column}]
  set column_b [expr {[lindex $b 0] / $column}]
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  set direction [expr {$column_a % 2 ? -1 : 1}]
  set ya [lindex $a 1]
  set yb [lindex $b 1]
  if {$ya == $yb} {
    return 0
  }
  return [expr {$ya < $yb ? -$direction : $direction}]
}

# Keep each synchronizer's first stage directly ahead of its second, so that
# the first stage still drives only the next flop of its chain.
proc keep_synchronizers_together {chain} {
  set firsts {}
  foreach inst $chain {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
      dict set firsts $prefix $inst
    }
  }
  set result {}
  foreach inst $chain {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName]]} continue
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix] && [dict exists $firsts $prefix]} {
      lappend result [dict get $firsts $prefix]
      dict unset firsts $prefix
    }
    lappend result $inst
  }
  return [concat [dict values $firsts] $result]
}

proc stitch_scan_chains {chain_count report} {
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]

  # Flops by clock domain
  set domains {}
  foreach clock {clk_core clk_cfg} {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if {[dict exists [scan_cell_pins $inst] SCD]} {
        lappend flops $inst
      }
    }
    dict set domains $clock $flops
  }

  # Chains shared out by flop count, at least one for each domain
  set total [tcl::mathop::+ {*}[lmap {clock flops} $domains {llength $flops}]]
  set cfg_chains [expr {max(1, round($chain_count * [llength [dict get $domains clk_cfg]] / double($total)))}]
  set counts [list clk_core [expr {$chain_count - $cfg_chains}] clk_cfg $cfg_chains]

  set channel [open $report w]
  set index 0
  foreach {clock chains} $counts {
    set flops [ordered_by_location [dict get $domains $clock]]
    set size [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set part 0} {$part < $chains} {incr part} {
      set chain [keep_synchronizers_together [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
      set previous [port_net $block "scan_in\[$index\]"]
      foreach inst $chain {
        set pins [scan_cell_pins $inst]
        [dict get $pins SCD] disconnect
        [dict get $pins SCD] connect $previous
        [dict get $pins SCE] disconnect
        [dict get $pins SCE] connect $scan_enable
        set previous [flop_output $block $inst]
      }

      # The RTL ties the chain output low: the port leaves that net for its own
      set port [$block findBTerm "scan_out\[$index\]"]
      if {[$port getNet] ne "NULL"} {
        $port disconnect
      }
      set out [odb::dbNet_create $block "scan_out_chain_$index"]
      $port connect $out
      set last [dict get [scan_cell_pins [lindex $chain end]] Q]
      set last_net [$last getNet]
      # A buffer keeps the port net separate from the flop's own load
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
      foreach iterm [$buffer getITerms] {
        switch [[$iterm getMTerm] getName] {
          A { $iterm connect $last_net }
          X { $iterm connect $out }
        }
      }
      lassign [[lindex $chain end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      puts $channel "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
      foreach inst $chain next [lrange $chain 1 end] {
        if {[string match *.stage1* [$inst getName]]} {
          puts $channel "  [$inst getName] -> [expr {$next eq {} ? {scan_out} : [$next getName]}]"
        }
      }
      incr index
    }
  }
  close $channel
  puts "Scan: [exec cat $report]"
}
