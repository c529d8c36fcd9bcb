source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/scan.tcl
set_thread_count $threads

load_stage $build_dir/2_floorplan.odb
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The channel holds every cell, so its density is kept below the core's
# 52% to leave room for repeaters and hold buffers later.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
write_stage 3_1_global_place

# SCAN CHAINS
stitch_scan_chains 8 $report_dir/scan_chains.rpt

# TIES AND REPAIR
repair_tie_fanout -separation 2 {*}[join $tie_hi /]
repair_tie_fanout -separation 2 {*}[join $tie_lo /]
estimate_parasitics -placement
repair_design -max_wire_length 800

# SETUP REPAIR
# The margin of 0.1 ns covers part of the clock tree's skew to come. TNS
# repair stops at the worst 20% of violating endpoints to bound the run time.
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -max_passes 10

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

write_stage 3_place
