set root [file normalize [file join [file dirname [info script]] ..]]
set reach 200 ;# um from a register to its group's centre
set listed 5 ;# names shown for each kind of fault

proc fail {message} {
  puts "FAIL spare check: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB names no database"
}
set database $::env(CHECK_DB)
if {![file readable $database]} {
  fail "no database $database"
}

# EDIT LIST
# A level changed in metal names the spares it takes and the gates it
# frees. Its other lines are only read for their form.
set edits ""
if {[info exists ::env(CHECK_SPARE_EDITS)]} {
  set edits $::env(CHECK_SPARE_EDITS)
}
set taken [dict create]
set freed [dict create]
if {$edits ne ""} {
  source $root/flow/lib/edits.tcl
  if {[catch {read_edit_list $edits} list]} {
    fail $list
  }
  set taken [dict get $list taken]
  set freed [dict get $list freed]
  puts "edit list $edits: take lines [dict size $taken], free lines [dict size $freed]"
}

source $root/flow/labasa_qx/setup.tcl
source $root/flow/lib/openroad.tcl
source $root/flow/lib/spares.tcl

set faults [dict create]
proc fault {kind item} {
  dict lappend ::faults $kind $item
}

proc add {table key value} {
  upvar $table sums
  dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc centre {inst microns} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The one instance pin that drives a net, or NULL with none, several or a port
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [lindex $drivers 0]
}

# Kinds that a group of spares lacks to be complete
proc lacking {kinds} {
  global spare_gates spare_flops_core
  set missing {}
  foreach kind [concat [dict keys $spare_gates] tielo tiehi] {
    if {![dict exists $kinds $kind]} {
      lappend missing $kind
    }
  }
  set cores [expr {[dict exists $kinds core] ? [llength [dict get $kinds core]] : 0}]
  if {$cores < $spare_flops_core} {
    lappend missing "core flops ($cores of $spare_flops_core)"
  }
  return $missing
}

# CLOCK TRACE
# From a flop's clock pin back to an input port through buffers, inverters,
# delay cells and clock gates. Returns the port (or none, tied, other),
# the clock gates passed and the count of cells passed.
proc trace_clock {iterm} {
  set gates {}
  set cells 0
  set net [$iterm getNet]
  while {$cells < 200} {
    if {$net eq "NULL"} {
      return [list none $gates $cells]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates $cells]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none $gates $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr cells
    if {[string match sg13g2_tie* $master]} {
      return [list tied $gates $cells]
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list other $gates $cells]
    }
    set net [[$inst getFirstInput] getNet]
  }
  return [list other $gates $cells]
}

proc check {database} {
  global reach spare_gates spare_flop spare_flops_core spare_tie_fanout spare_prefix tie_hi tie_lo

  # TIMING VIEW
  # Clock domains come from STA on the functional constraints, with ideal
  # clocks, so no parasitics are needed.
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  read_constraints
  set microns [expr {double([$block getDbUnitsPerMicron])}]

  set domain_of [dict create]
  foreach clock {clk_core clk_cfg} {
    foreach register [all_registers -clock $clock -edge_triggered] {
      dict lappend domain_of [[sta::sta_to_db_inst $register] getName] $clock
    }
  }

  # SPARE INSTANCES
  set groups [spare_groups $block]
  if {[dict size $groups] == 0} {
    error "no spare cells ($spare_prefix*) in $database"
  }
  set masters [dict create {*}$spare_gates core $spare_flop cfg $spare_flop \
    tielo [lindex $tie_lo 0] tiehi [lindex $tie_hi 0]]
  set group_of [dict create]
  dict for {group kinds} $groups {
    dict for {kind insts} $kinds {
      foreach inst $insts {
        dict set group_of [$inst getName] $group
        if {![dict exists $masters $kind]} {
          fault unparsed [$inst getName]
        } elseif {[[$inst getMaster] getName] ne [dict get $masters $kind] && ![dict exists $::taken [$inst getName]]} {
          # A taken spare is a functional cell, which a later ECO may resize
          fault master "[$inst getName] is [[$inst getMaster] getName]"
        }
        if {![$inst isPlaced]} {
          fault unplaced [$inst getName]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![dict exists $group_of [$inst getName]]} {
      fault unparsed [$inst getName]
    }
  }

  # EDITED CELLS
  dict for {name number} $::taken {
    if {![dict exists $group_of $name]} {
      fault taken "line $number takes $name, which is no spare"
    }
  }
  dict for {name number} $::freed {
    if {[$block findInst $name] eq "NULL"} {
      fault freed "line $number frees $name, which is not in the database"
    } elseif {[dict exists $group_of $name]} {
      fault freed "line $number frees the spare $name"
    }
  }

  # FLOP CLOCKS
  # Before the tree every spare flop sits on a clock port's own net. Once a
  # flop's clock passes a buffer the tree is built, and from then on the
  # flops must be dont_touch too.
  set tree_built 0
  set flop_clocks {}
  dict for {group kinds} $groups {
    foreach kind {core cfg} {
      if {![dict exists $kinds $kind]} continue
      set port [dict get {core clk_core cfg clk_cfg} $kind]
      foreach inst [dict get $kinds $kind] {
        set name [$inst getName]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        lassign [trace_clock $clock_pin] source gates cells
        if {$source in {clk_core clk_cfg} && $cells > [llength $gates]} {
          set tree_built 1
        }
        set timed [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
        dict lappend flop_clocks "$kind $source [expr {[llength $gates] ? {gated} : {free}}] sta $timed" $cells
        if {$source ne $port || [llength $gates] || $timed ne $port} {
          fault clock "$name traced to $source[expr {[llength $gates] ? " through [join $gates]" : {}}], timed on $timed"
        }
      }
    }
  }
  puts "spare flop clocks, traced to a port through buffers, inverters, delay cells and clock gates, and from STA:"
  dict for {key depths} $flop_clocks {
    puts [format "  %-40s %4d flops, %d to %d cells from the port" $key [llength $depths] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  }
  puts "clock tree [expr {$tree_built ? {built, spare flops must be dont_touch} : {not built yet, spare flops may be free}}]"

  # TIES AND LOADS
  # A spare that the edit list takes must be in use: its output loaded and,
  # unless it is a tie cell, one input or more off its group's ties. Every
  # other spare must still be tied and unloaded.
  set tie_levels [dict create [lindex $tie_lo 0] low [lindex $tie_hi 0] high]
  set flops_touched 0
  set flops 0
  set in_use {}
  dict for {group kinds} $groups {
    dict for {kind insts} $kinds {
      foreach inst $insts {
        set name [$inst getName]
        set flop [expr {$kind in {core cfg}}]
        set tie [expr {$kind in {tielo tiehi}}]
        set take [dict exists $::taken $name]
        if {$flop} {
          incr flops
          incr flops_touched [$inst isDoNotTouch]
          if {$tree_built && ![$inst isDoNotTouch] && !$take} {
            fault dont_touch $name
          }
        } elseif {![$inst isDoNotTouch] && !$take} {
          fault dont_touch $name
        }

        set loaded 0
        set untied 0
        set inputs 0
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$tie && [$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {[net_driver $net] ne $iterm} {
              fault tie_net "[pin_name $iterm] shares its net"
            }
            set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
            if {[llength $loads] > $spare_tie_fanout} {
              fault fanout "$name drives [llength $loads] pins"
            }
            foreach load $loads {
              set owner [[$load getInst] getName]
              if {![dict exists $group_of $owner] || [dict get $group_of $owner] ne $group} {
                set loaded 1
                if {!$take} {
                  fault tie_net "$name drives [pin_name $load]"
                }
              }
            }
          } elseif {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            set loads [concat [lmap load [lsearch -all -inline -not -exact [$net getITerms] $iterm] {pin_name $load}] \
              [lmap port [$net getBTerms] {$port getName}]]
            if {[llength $loads]} {
              set loaded 1
              if {!$take} {
                fault load "[pin_name $iterm] drives [join $loads { }]"
              }
            }
          } elseif {[$iterm isInputSignal] && !($flop && $pin eq "CLK")} {
            incr inputs
            if {$net eq "NULL"} {
              fault [expr {$take ? "taken" : "tie"}] "[pin_name $iterm] floats"
              continue
            }
            set driver [net_driver $net]
            set problem ""
            if {$driver eq "NULL"} {
              set problem "is on [$net getName], which has a port or not exactly one driver"
            } else {
              set source [$driver getInst]
              set source_master [[$source getMaster] getName]
              set same_group [expr {[dict exists $group_of [$source getName]] && [dict get $group_of [$source getName]] eq $group}]
              if {!$same_group || ![dict exists $tie_levels $source_master]} {
                set problem "is on [$net getName], driven by [$source getName]"
              } elseif {$flop} {
                set want [expr {$pin eq "RESET_B" ? "high" : "low"}]
                if {[dict get $tie_levels $source_master] ne $want} {
                  set problem "tied [dict get $tie_levels $source_master], must be $want"
                }
              }
            }
            if {$problem ne ""} {
              set untied 1
              if {!$take} {
                fault tie "[pin_name $iterm] $problem"
              }
            }
          }
        }

        if {$take} {
          if {!$loaded} {
            fault taken "$name is taken but drives nothing"
          }
          if {$inputs && !$untied} {
            fault taken "$name is taken but every input still sits on its group's ties"
          }
          if {$loaded && ($untied || !$inputs)} {
            lappend in_use $name
          }
        } elseif {$::edits ne "" && ($loaded || $untied)} {
          fault untaken $name
        }
      }
    }
  }
  puts "spare flops with dont_touch: $flops_touched of $flops"
  if {$::edits ne ""} {
    puts [string trimright "spares in use as the edit list takes them: [llength $in_use] of [dict size $::taken]\
      [join [lsort $in_use] { }]"]
  }

  # FREED GATES
  # Cut from every load, with each input on a tie cell's net as a spare's
  # are. A flop's clock pin may stay on its clock, as a spare flop's does.
  dict for {name number} $::freed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $group_of $name]} continue
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set loads [concat [lmap load [lsearch -all -inline -not -exact [$net getITerms] $iterm] {pin_name $load}] \
          [lmap port [$net getBTerms] {$port getName}]]
        if {[llength $loads]} {
          fault freed "[pin_name $iterm] still drives [join [lrange $loads 0 3] { }]"
        }
      } elseif {[$iterm isInputSignal] && !($sequential && $pin eq "CLK")} {
        if {$net eq "NULL"} {
          fault freed "[pin_name $iterm] floats"
          continue
        }
        set driver [net_driver $net]
        set level ""
        if {$driver ne "NULL"} {
          set level [expr {[dict exists $tie_levels [[[$driver getInst] getMaster] getName]] ?
            [dict get $tie_levels [[[$driver getInst] getMaster] getName]] : ""}]
        }
        if {$level eq ""} {
          fault freed "[pin_name $iterm] is on [$net getName], not on a tie cell's net"
          continue
        }
        if {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
          fault fanout "[[$driver getInst] getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        if {$sequential} {
          set want [expr {$pin eq "RESET_B" ? "high" : "low"}]
          if {$level ne $want} {
            fault freed "[pin_name $iterm] tied $level, must be $want"
          }
        }
      }
    }
  }

  # GROUPS
  # A group counts when it holds every gate kind, at least its core flops
  # and both tie kinds, all placed. Its centre is that of its gates and flops.
  # Taken spares are no longer there to use, so a group that gave one up
  # only counts again with another of that kind left.
  set group_centres [dict create]
  set complete [dict create]
  set with_cfg [dict create]
  set used_groups [dict create]
  dict for {group kinds} $groups {
    set boxes {}
    set placed 1
    set left [dict create]
    dict for {kind insts} $kinds {
      foreach inst $insts {
        if {![$inst isPlaced]} {
          set placed 0
        } elseif {$kind ni {tielo tiehi}} {
          lappend boxes [$inst getBBox]
        }
        if {![dict exists $::taken [$inst getName]]} {
          dict lappend left $kind $inst
        }
      }
    }
    set missing [lacking $kinds]
    if {[llength $missing]} {
      fault incomplete "$group lacks [join $missing {, }]"
    }
    set missing_left [lacking $left]
    if {[llength $missing_left] && ![llength $missing]} {
      dict set used_groups $group $missing_left
    }
    if {[llength $boxes]} {
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      dict set group_centres $group [list [expr {($x0 + $x1) / 2.0 / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}]]
    }
    if {![llength $missing_left] && $placed && [dict exists $group_centres $group]} {
      dict set complete $group 1
      if {[dict exists $left cfg]} {
        dict set with_cfg $group 1
      }
    }
  }
  dict for {group lacks} $used_groups {
    puts "group $group is no longer complete after the edits: it lacks [join $lacks {, }]"
  }

  # REGISTERS
  # Every edge-triggered register of the two clocks that is not a spare or
  # an SRAM. Each kit flop (sg13g2_*df*) must be among them.
  set registers {}
  set register_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [dict exists $group_of $name] || [string match ${spare_prefix}* $name] ||
        [dict exists $::freed $name]} continue
    set timed [dict exists $domain_of $name]
    if {!$timed} {
      if {[regexp {^sg13g2_s?df} [$master getName]]} {
        fault domain $name
      }
      continue
    }
    if {![$inst isPlaced]} {
      fault register_unplaced $name
      continue
    }
    set domain [expr {"clk_cfg" in [dict get $domain_of $name] ? "clk_cfg" : "clk_core"}]
    set prefix [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict incr register_masters [$master getName]
    lappend registers [list $name $domain $prefix {*}[centre $inst $microns]]
  }
  if {![llength $registers]} {
    error "no registers on clk_core or clk_cfg in $database"
  }
  puts "registers counted: [join [lmap {master count} $register_masters {expr {"$master $count"}}] {, }]"

  # COVER
  # About 40 groups and 10,000 registers, so each pair is measured. A
  # clk_cfg register needs a group with a cfg flop.
  set nearby [dict create]
  set checked [dict create clk_core 0 clk_cfg 0]
  set worst [dict create clk_core 0.0 clk_cfg 0.0]
  set uncovered {}
  foreach register $registers {
    lassign $register name domain prefix x y
    dict incr checked $domain
    set nearest 1e9
    dict for {group point} $group_centres {
      lassign $point group_x group_y
      set distance [expr {hypot($x - $group_x, $y - $group_y)}]
      if {$distance <= $reach} {
        dict incr nearby [list $group $prefix]
      }
      if {![dict exists $complete $group]} continue
      if {$domain eq "clk_cfg" && ![dict exists $with_cfg $group]} continue
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $reach} {
      lappend uncovered [list $name $domain $x $y $nearest]
    }
    dict set worst $domain [expr {max([dict get $worst $domain], $nearest)}]
  }

  # TABLES
  set kind_cells [dict create]
  set kind_area [dict create]
  set region_groups [dict create]
  set region_cells [dict create]
  set region_area [dict create]
  set region_of [dict create]
  set total_area 0.0
  set total_cells 0
  dict for {group kinds} $groups {
    set region none
    set most 0
    foreach key [lsort [dict keys $nearby [list $group *]]] {
      if {[dict get $nearby $key] > $most} {
        set region [lindex $key 1]
        set most [dict get $nearby $key]
      }
    }
    dict set region_of $group $region
    dict incr region_groups $region
    dict for {kind insts} $kinds {
      foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
        set key [list $kind [$master getName]]
        dict incr kind_cells $key
        add kind_area $key $area
        dict incr region_cells $region
        add region_area $region $area
        set total_area [expr {$total_area + $area}]
        incr total_cells
      }
    }
  }

  puts "\nspare cells by kind"
  puts [format "  %-8s %-22s %6s %10s" kind master cells area_um2]
  foreach key [lsort [dict keys $kind_cells]] {
    puts [format "  %-8s %-22s %6d %10.1f" {*}$key [dict get $kind_cells $key] [dict get $kind_area $key]]
  }
  puts [format "  %-31s %6d %10.1f" total $total_cells $total_area]

  puts "\nspare cells by region (the unit with the most registers within $reach um of the group)"
  puts [format "  %-18s %6s %6s %10s" region groups cells area_um2]
  foreach region [lsort [dict keys $region_groups]] {
    puts [format "  %-18s %6d %6d %10.1f" $region [dict get $region_groups $region] \
      [dict get $region_cells $region] [dict get $region_area $region]]
  }

  puts "\nspare groups"
  puts [format "  %-6s %10s %10s %6s %-18s %-8s %s" group x_um y_um cells region complete cfg_flop]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set cells [tcl::mathop::+ {*}[lmap {kind insts} [dict get $groups $group] {llength $insts}]]
    set point {- -}
    if {[dict exists $group_centres $group]} {
      set point [lmap value [dict get $group_centres $group] {format %.1f $value}]
    }
    puts [format "  %-6s %10s %10s %6d %-18s %-8s %s" $group {*}$point $cells [dict get $region_of $group] \
      [expr {[dict exists $complete $group] ? "yes" : "no"}] [expr {[dict exists [dict get $groups $group] cfg] ? "yes" : "no"}]]
  }

  puts "\nregisters checked: [dict get $checked clk_core] clk_core, [dict get $checked clk_cfg] clk_cfg,\
    against [dict size $complete] complete groups of [dict size $groups]"
  set max_distance [tcl::mathfunc::max {*}[dict values $worst]]
  foreach domain {clk_core clk_cfg} {
    set distance [dict get $worst $domain]
    puts "worst distance to a qualifying group, $domain: [expr {$distance < 1e9 ? [format "%.1f um" $distance] : "no group"}]"
  }
  set uncovered [lsort -real -decreasing -index 4 $uncovered]
  foreach entry [lrange $uncovered 0 19] {
    lassign $entry name domain x y nearest
    puts [format "uncovered %s %s at (%.1f, %.1f) um, nearest qualifying group %s" $name $domain $x $y \
      [expr {$nearest < 1e9 ? [format "%.1f um" $nearest] : "none"}]]
  }
  # A level changed in metal reports its cover and is not held to it
  if {$::edits eq ""} {
    foreach entry $uncovered {
      fault uncovered [lindex $entry 0]
    }
  } else {
    set far [dict create clk_core 0 clk_cfg 0]
    foreach entry $uncovered {
      dict incr far [lindex $entry 1]
    }
    puts "registers further than $reach um from a complete group after the edits: [llength $uncovered]\
      ([dict get $far clk_core] clk_core, [dict get $far clk_cfg] clk_cfg), reported and not required"
    puts "FIGURE spare_taken [llength $in_use]"
    puts "FIGURE spare_freed [dict size $::freed]"
    puts "FIGURE spare_far_registers [llength $uncovered]"
  }

  puts "FIGURE spare_groups [dict size $groups]"
  puts "FIGURE spare_cells $total_cells"
  puts [format "FIGURE spare_area_um2 %.1f" $total_area]
  if {$max_distance < 1e9} {
    puts [format "FIGURE spare_max_distance_um %.1f" $max_distance]
  }
  return [list [dict size $groups] $total_cells $max_distance [llength $uncovered]]
}

if {[catch {check $database} result]} {
  fail $result
}
lassign $result group_count cell_count max_distance far_count

# VERDICT
set descriptions [dict create \
  unparsed "spare names not parsed" \
  master "spares of the wrong master" \
  unplaced "spares not placed" \
  incomplete "incomplete groups" \
  clock "spare flops off their clock's free branch" \
  dont_touch "spares without dont_touch" \
  tie "spare inputs not on their own group's ties" \
  load "spare outputs with a load" \
  tie_net "tie nets shared outside their group" \
  fanout "tie cells over $spare_tie_fanout loads" \
  domain "registers in no clock domain" \
  register_unplaced "registers not placed" \
  taken "taken spares not in use" \
  untaken "spares in use that no take line names" \
  freed "freed gates not tied and unloaded like spares" \
  uncovered "registers with no qualifying spare group within $reach um"]
set reasons {}
dict for {kind text} $descriptions {
  if {![dict exists $faults $kind]} continue
  set items [dict get $faults $kind]
  if {$kind ne "uncovered"} {
    foreach item [lrange $items 0 19] {
      puts "$kind: $item"
    }
  }
  set shown [lrange $items 0 [expr {$listed - 1}]]
  if {[llength $items] > $listed} {
    lappend shown ...
  }
  lappend reasons "[llength $items] $text ([join $shown {, }])"
}
if {[llength $reasons]} {
  fail [join $reasons "; "]
}
if {$edits ne ""} {
  puts [format "PASS spare check: %d groups, %d cells, %d taken and %d freed as %s lists,\
    %d registers further than %d um from a complete group (not required)" \
    $group_count $cell_count [dict size $taken] [dict size $freed] [file tail $edits] $far_count $reach]
} else {
  puts [format "PASS spare check: %d groups, %d cells, every register within %.1f um of a qualifying group" \
    $group_count $cell_count $max_distance]
}
