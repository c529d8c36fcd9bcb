source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
set_thread_count $threads

load_stage $build_dir/3_place.odb
estimate_parasitics -placement

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set summary [format "placed_cells %d\nplaced_buffers %d\nplaced_ties %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.2f" \
  $cells $buffers $ties $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
report_setup 3_place
append summary [format "\nwns_slow_ns %.3f\ntns_slow_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
# Hold before the tree is built, with ideal clocks
append summary [format "\nhold_wns_ns %.3f\nhold_tns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_check_types -max_slew -max_fanout -max_capacitance -violators > $report_dir/3_place.electrical.rpt
check_setup -verbose > $report_dir/3_place.check_setup.rpt

# CONGESTION
global_route -allow_congestion -congestion_report_file $report_dir/3_place.congestion.rpt -verbose

set channel [open $report_dir/3_place.summary.rpt w]
puts $channel $summary
close $channel
puts $summary
