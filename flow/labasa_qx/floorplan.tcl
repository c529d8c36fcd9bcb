source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
set_thread_count $threads

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEANUP
# ABC's buffers come out, so that repair_design buffers from placement.
remove_buffers

# SCAN FLOPS
# Swapped before the grid, which makes scan_replace crash on this kit.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# CORE SIZE
proc instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_area [expr {[instance_area $macros] / double($dbu * $dbu)}]
set cell_area [expr {[instance_area $cells] / double($dbu * $dbu)}]
set core_area [expr {($macro_area + $cell_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]

puts [format "Core: %d macros %.0f um2 + %d cells %.0f um2 = %.0f um2, at %.0f%% gives %.0f um2" \
  [llength $macros] $macro_area [llength $cells] $cell_area [expr {$macro_area + $cell_area}] \
  [expr {100 * $target_utilization}] $core_area]
puts [format "Core: %.2f x %.2f um (aspect %.2f), margins %.2f and %.2f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $margin_x $margin_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# On the cells' own grid rather than the platform's, which misses it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PIN WINDOWS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set pixel_pins [port_names {s_pix_*}]
set register_pins [port_names {s_axil_* irq}]
set quad_pins [port_names {m_quad_*}]
set west_pins [port_names {clk_* rst_* scan_*}]
set north_window [expr {[llength $pixel_pins] * $pin_pitch + 2 * $pin_window_margin}]
set south_window [expr {[llength $register_pins] * $pin_pitch + 2 * $pin_window_margin}]

# MACROS
# Each wrapper holds its macro as u_mem, flattened to NAME.u_mem
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $name]\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  error "macro $name.u_mem is not in the netlist"
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macro_size {inst orientation} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

proc put_macro {inst x y orientation} {
  global site_width row_height core_x0 core_y0
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set core [$block getCoreArea]
foreach {name value} [list core_x0 [$core xMin] core_y0 [$core yMin] core_x1 [$core xMax] core_y1 [$core yMax]] {
  set $name [expr {$value / double($dbu)}]
}

# East column: the presort and spill banks stacked upright and flush with the
# east edge. The two point-store banks face each other across the south
# channel and the two spill banks across the north one, because each pair
# shares its data, address and mask drivers (bank = point bit 10, and the
# merge passes write either spill bank). r08 had those drivers 800 um from
# the far bank of the pair.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
lassign [macro_size [find_macro u_ps0] R0] column_width macro_height
set channel_height [expr {($core_y1 - $core_y0 - 4 * $macro_height - $macro_spacing) / 2.0}]
set east_x0 [snap [expr {$core_x1 - $column_width}] $site_width]
set y_bank1 $core_y0
set y_bank2 [expr {$core_y0 + [snap [expr {$macro_height + $channel_height}] $row_height]}]
set y_bank3 [expr {$core_y0 + [snap_up [expr {$y_bank2 - $core_y0 + $macro_height + $macro_spacing}] $row_height]}]
put_macro [find_macro u_ps1] $east_x0 $y_bank1 MX
put_macro [find_macro u_ps0] $east_x0 $y_bank2 R0
put_macro [find_macro u_sp1] $east_x0 $y_bank3 MX
set y_bank4 [lindex [put_macro [find_macro u_sp0] $east_x0 [expr {$core_y1 - $macro_height}] R0] 1]
set blocked_gaps [list [list $east_x0 [expr {$y_bank2 + $macro_height}] $core_x1 $y_bank3]]
puts [format "East column: from %.1f um, channels %.1f and %.1f um, middle banks %.1f um apart" $east_x0 \
  [expr {$y_bank2 - $macro_height - $core_y0}] [expr {$y_bank4 - $y_bank3 - $macro_height}] \
  [expr {$y_bank3 - $y_bank2 - $macro_height}]]
set quad_window [expr {[llength $quad_pins] * $pin_pitch + 2 * $pin_window_margin}]
set row_limit [expr {$east_x0 - $row_to_block - $quad_window}]

# North row faces south (R0) and south row faces north (MX), each from its pin window eastward
set rows [list \
  north R0 $north_window {u_lb0 u_tile u_par0 u_par1 u_ct0} \
  south MX $south_window {u_lb1 u_labrow u_par2 u_par3 u_ct1}]
array set row_end {}
foreach {row orientation window names} $rows {
  set x [expr {$core_x0 + $window}]
  foreach name $names {
    set inst [find_macro $name]
    lassign [macro_size $inst $orientation] width height
    set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
    lassign [put_macro $inst $x $y $orientation] placed_x placed_y
    set x [expr {$placed_x + $width}]
    if {$name ne [lindex $names end]} {
      lappend blocked_gaps [list $x $placed_y [expr {$x + $macro_spacing}] [expr {$placed_y + $height}]]
      set x [expr {$x + $macro_spacing}]
    }
  }
  set row_end($row) $x
  puts [format "Row %s: %s from %.1f to %.1f um, %.1f um left before the quad window and east column" \
    $row $names [expr {$core_x0 + $window}] $x [expr {$row_limit - $x}]]
  if {$x > $row_limit} {
    error "row $row overruns the quad window by [expr {$x - $row_limit}] um"
  }
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# KEEP-OUTS
foreach gap $blocked_gaps {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
# Rows between neighbours in a row are removed along with the halos
cut_rows -halo_width_x $macro_spacing -halo_width_y $macro_halo

# PINS
# Pixel stream in the north row's window, AXI4-Lite and interrupt in the
# south row's window, quads on the south edge between the south row and the
# east column, and clocks, resets and scan on the west edge.
set pixel_region [format "top:%.2f-%.2f" [expr {$core_x0 + $pin_window_margin}] \
  [expr {$core_x0 + $north_window - $pin_window_margin}]]
set register_region [format "bottom:%.2f-%.2f" [expr {$core_x0 + $pin_window_margin}] \
  [expr {$core_x0 + $south_window - $pin_window_margin}]]
set quad_region [format "bottom:%.2f-%.2f" [expr {$row_limit + $pin_window_margin}] \
  [expr {$row_limit + $quad_window - $pin_window_margin}]]
set west_region [format "left:%.2f-%.2f" [expr {$core_y0 + $pin_window_margin}] \
  [expr {$core_y1 - $pin_window_margin}]]
set_io_pin_constraint -pin_names $pixel_pins -region $pixel_region
set_io_pin_constraint -pin_names $register_pins -region $register_region
set_io_pin_constraint -pin_names $quad_pins -region $quad_region
set_io_pin_constraint -pin_names $west_pins -region $west_region
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.96

write_stage 2_1_macros

# POWER
source $flow_dir/pdn.tcl

# REPORTS
set placed_area [expr {($macro_area + [instance_area $cells] / double($dbu * $dbu))}]
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
puts [format "Floorplan utilization: %.1f%% (standard cells and macros over core)" $utilization]
set channel [open $report_dir/floorplan.rpt w]
puts $channel [format "core_width_um %.2f\ncore_height_um %.2f\nmacro_area_um2 %.0f\ncell_area_um2 %.0f\nutilization_pct %.2f" \
  $core_width $core_height $macro_area [expr {[instance_area $cells] / double($dbu * $dbu)}] $utilization]
close $channel

write_stage 2_floorplan
