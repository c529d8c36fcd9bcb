source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl

# LEVEL AND FOLDERS
set view $::env(VIEW)
set level $design
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "eco"} {
  set level ${design}_eco
}
if {[info exists ::env(VIEW_LEVEL)]} {
  set level $::env(VIEW_LEVEL)
}
set final_db $build_dir/6_final.odb
if {[info exists ::env(VIEW_DB)]} {
  set final_db [file normalize $::env(VIEW_DB)]
}
set view_dir [file dirname $final_db]/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
}
file mkdir $view_dir
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set started [clock seconds]
set generator "written by flow/labasa_qx/views.tcl from the final database (make views)"

# The views are corners of sign-off's parasitics: IHP's rules are nominal,
# and sign-off scales their capacitance by the kit's spread of 12%.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
set corners {slow typ fast}

proc spef_file {corner} {
  global view_dir level
  return $view_dir/${level}_$corner.spef
}

# A flat name that holds a slash needs a divider of its own, or the reader
# looks for a module and drops the net.
proc read_corner_spef {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER (\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_mode {mode} {
  global flow_dir
  set ::clock_tree_built 1
  uplevel #0 [list source $flow_dir/$mode.sdc]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc finish {} {
  global view level started
  puts "view $view of $level: [expr {[clock seconds] - $started}] s"
  exit
}

# ABSTRACT
# The abstract's obstructions end at the last occupied track, short of the
# east edge. They are widened to the outline on Metal1 to TopMetal1, so that
# no SoC wire passes over the block below TopMetal2.
proc check_abstract {text block} {
  set outline [list 0 0 [expr {[[$block getDieArea] dx] / 1000.0}] [expr {[[$block getDieArea] dy] / 1000.0}]]
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "abstract: no obstructions"
  }
  set covered [regexp -all -inline {LAYER (\S+) ;} $obstructions]
  set covered [lmap {match layer} $covered { set layer }]
  set wanted {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  if {$covered ne $wanted} {
    error "abstract: obstructions on {$covered}, not on {$wanted}"
  }
  foreach {match layer box} [regexp -all -inline {LAYER (\S+) ;\n\s+RECT\s+([^;]+);} $obstructions] {
    if {[lmap number $box { expr {double($number)} }] ne [lmap number $outline { expr {double($number)} }]} {
      error "abstract: $layer obstruction $box is not the outline $outline"
    }
  }
  if {[string first "TopMetal2" $text] >= 0} {
    error "abstract: a shape on TopMetal2"
  }
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "\n  PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n  END [string map {[ \\[ ] \\]} $name]\n" $text -> body]} {
      error "abstract: pin $name is missing"
    }
    set layers [lsort -unique [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $body] { set layer }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set allowed {TopMetal1}
    } else {
      set allowed {Metal2 Metal3}
    }
    set drawn {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [[$box getTechLayer] getName]
      }
    }
    set drawn [lsort -unique $drawn]
    if {$layers eq "" || $layers ne $drawn} {
      error "abstract: pin $name on {$layers}, drawn on {$drawn}"
    }
    foreach layer $layers {
      if {$layer ni $allowed} {
        error "abstract: pin $name on $layer, outside {$allowed}"
      }
    }
    incr pins
  }
  set written [regexp -all {\n  PIN } $text]
  if {$written != $pins} {
    error "abstract: $written pins written for $pins ports"
  }
  puts "abstract: $pins pins on their layers, obstructions on $covered over $outline, nothing on TopMetal2"
}

if {$view eq "lef"} {
  read_db $final_db
  set block [ord::get_db_block]
  set lef $view_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw

  set channel [open $lef.raw]
  set text [read $channel]
  close $channel
  set width [expr {[[$block getDieArea] dx] / 1000.0}]
  set height [expr {[[$block getDieArea] dy] / 1000.0}]
  regsub -all {(\n    LAYER \S+ ;\n\s+RECT)\s+[^;]+;} $text "\\1  0 0 $width $height ;" text
  set text "# Abstract of $design, $generator\n$text"
  check_abstract $text $block

  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.raw

  # PIN MAP
  # Signal pins by edge, west and east from south to north, north and south
  # from west to east, for the integration notes.
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edge [lindex [lsort -real -index 0 [list [list $x west] [list [expr {$width - $x}] east] [list $y south] [list [expr {$height - $y}] north]]] 0 1]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $edge $along [$bterm getName] $layer [$bterm getIoType]]
  }
  set channel [open $view_dir/${level}_pins.txt w]
  foreach edge {north south west east} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name layer direction
      puts $channel [format "%-5s %3d %9.2f %-20s %-9s %s" $edge [incr order] $along $name $layer $direction]
    }
  }
  close $channel
  finish
}

# CONSTRAINTS OF EACH MODE
# Read as sign-off reads them, over the three corners of parasitics at once,
# so that each -reference_pin is the register nearest the mean at every
# corner. The SDC written is then whole without sign-off's helper.
if {$view eq "sdc"} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $final_db
  foreach corner $corners {
    read_corner_spef [spef_file $corner] -corner $corner
  }
  set mode $::env(VIEW_MODE)
  read_mode $mode
  set sdc $view_dir/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc.raw
  set channel [open $sdc.raw]
  set text [read $channel]
  close $channel
  set channel [open $sdc w]
  puts -nonewline $channel "# Constraints of $level in mode $mode, $generator\n$text"
  close $channel
  file delete $sdc.raw
  finish
}

# TIMING VIEW OF ONE CORNER
# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner $view
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $final_db

# PARASITICS
# Extracted as sign-off extracts them, with the kit's via resistances.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [spef_file $corner]
write_spef $spef.raw

set channel [open $spef.raw]
set text [read $channel]
close $channel
file delete $spef.raw
set head [string range $text 0 [string first "*D_NET" $text]]
if {[string first "*C_UNIT 1 PF" $head] < 0} {
  error "$spef: no *C_UNIT 1 PF in the header"
}
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" text
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $head]} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
  puts "$spef: a name holds a slash, divider set to |"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text head
read_corner_spef $spef

# FUNCTIONAL MODE
# Sign-off's func mode, with scan_en held at 0. The driving cell is left out
# on every input, clocks included, so that each arc starts at the pin: the
# SoC's timer adds its own driver, and one counted here would be counted
# twice (and make hold look better at the top).
rename ::sta::set_drive_cell_cmd ::sta::sdc_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {args} {}
read_mode func
rename ::sta::set_drive_cell_cmd {}
rename ::sta::sdc_drive_cell_cmd ::sta::set_drive_cell_cmd

# CLOCK LATENCY
# Mean register arrival from the pin, as the port budgets count it.
set latency_file $view_dir/${level}_$corner.latency
set channel [open $latency_file w]
foreach clock {clk_core clk_cfg} {
  puts $channel [format "%s %s %.3f" $clock $corner [mean_clock_arrival $clock]]
}
close $channel
puts [exec cat $latency_file]

set lib $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $design $lib.raw
set channel [open $lib.raw]
set text [read $channel]
close $channel

# SUPPLY PINS
# The model gives VDD and VSS as signal inputs. They become supply pins, as
# in the abstract, so that the SoC's netlist need not wire them.
set block [ord::get_db_block]
set volts [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+);} $text] 1]
set supplies {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set signal "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  set at [string first $signal $text]
  if {$at < 0} {
    error "$lib: no signal pin $name to make a supply pin"
  }
  set text [string replace $text $at [expr {$at + [string length $signal] - 1}] $supply]
  lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $volts : 0}]);"
}
regsub {(\n  nom_voltage\s*:[^\n]*\n)} $text "\\1[join $supplies \n]\n" text

set channel [open $lib w]
puts -nonewline $channel "/* Timing model of $design at the $corner corner, $generator */\n$text"
close $channel
file delete $lib.raw
finish
