# CLOCKS
# The tester drives the scan clock on both clock ports.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_cfg}]

# The ECO revision is held to the industrial grade's 60 ps of hold uncertainty.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "eco"} {
  set hold_uncertainty 0.06
  set max_slew 0.8
} else {
  set hold_uncertainty 0.04
  set max_slew 1.2
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition $max_slew [current_design]
set_max_fanout 8 [current_design]

# MODE
# Shift mode: every flop takes its scan input, clock gates are open and the
# raw reset ports reach the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# PORTS
# The tester drives and strobes every port on the scan clock, resets included.
set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 8.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 8.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]
