# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs across the strip and carries the block's supply pins for the
# TopMetal2 grid above. The rails join it by stacked vias. Metal5 stripes
# along the strip are kept to the macro rows, because a Metal5 stripe parallel
# to the rails leaves them unconnected beneath it (PDN-0179) and the channel
# needs Metal5 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 stripes cross the macros' Metal4 supply pins and join TopMetal1.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
define_pdn_grid -name sram -macro -instances $macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# pdngen writes the report only when vias fail
file delete $report_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Grid check
# A failure is recorded rather than raised, so that placement still runs and
# the floorplan check reports it.
set channel [open $report_dir/power_grid.rpt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $channel "$net fail $message"
  } else {
    puts $channel "$net pass"
  }
}
close $channel
