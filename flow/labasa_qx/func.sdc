# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# The SoC divides clk_cfg from clk_core and delivers both in phase, so
# transfers between the two domains are timed register to register.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]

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

# The SoC holds the two clock pins within 50 ps of each other (interface,
# "Clocks at the pins"), so paths between the domains carry that skew too.
set_clock_uncertainty -setup [expr {0.25 + 0.05}] -from clk_core -to clk_cfg
set_clock_uncertainty -setup [expr {0.25 + 0.05}] -from clk_cfg -to clk_core
set_clock_uncertainty -hold [expr {$hold_uncertainty + 0.05}] -from clk_core -to clk_cfg
set_clock_uncertainty -hold [expr {$hold_uncertainty + 0.05}] -from clk_cfg -to clk_core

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
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# The flow leaves scan_en free so that shift paths get hold repair in the
# same run, and sign-off holds it at 0.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# PIXEL STREAM
set pixel_inputs [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tlast s_pix_tuser}]
set_input_delay {*}$core_clock -max 3.3 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports s_pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_pix_tready]

# QUAD STREAM
set_input_delay {*}$core_clock -max 4.2 [get_ports m_quad_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_quad_tready]
set quad_outputs [get_ports {m_quad_tvalid m_quad_tdata[*] m_quad_tlast m_quad_tuser}]
set_output_delay {*}$core_clock -max 4.2 $quad_outputs
set_output_delay {*}$core_clock -min 0.0 $quad_outputs

# AXI4-LITE AND INTERRUPT
set register_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set register_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq
}]
set_input_delay {*}$cfg_clock -max 7.5 $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max 7.5 $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# RESETS
# Both resets assert asynchronously and reach only their synchronizers here.
# The bound keeps the wire from the west edge to the first stages short, and
# release is timed inside each domain after the synchronizer.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
if {[info exists ::scan_enable_free]} {
  # In shift mode the tester drives the raw resets on the scan clock's edge,
  # and removal at the synchronizers is timed against it. The flow times it
  # here too, so that hold repair covers it.
  set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_core_n rst_cfg_n}]
} else {
  # No hold check on an asynchronous assertion.
  set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}

# SCAN
# Chain ports carry the shift budget against clk_core, so that every port is
# constrained, and chain data is then cut from functional timing.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -max 8.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
# The chain ends carry no functional data and are observed only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
if {[info exists ::scan_enable_free]} {
  # The tester settles scan_en and the chain inputs over several scan clock
  # cycles, so the flow times only their hold and repairs it.
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
} else {
  # Chain inputs reach only scan data pins, which scan_en = 0 ignores here.
  set_false_path -from [get_ports {scan_in[*]}]
}
