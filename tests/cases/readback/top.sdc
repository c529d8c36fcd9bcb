# CLOCKS
# The SoC delivers both clocks in phase at the block's pins, with no tree of
# its own in this stand-in. They are propagated, because with ideal clocks
# OpenSTA takes the model's clock tree path off every arc.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
set_load 0.010 [all_outputs]

# PORTS
# The block's budgets count from its mean register arrival, to which the SoC
# balances its own registers. Launch and capture outside therefore sit at
# that latency after the edge at the pin, which differs by corner.
proc set_port_budgets {core_latency cfg_latency} {
  set pixel_inputs [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tlast s_pix_tuser}]
  set register_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
  }]
  set register_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq
  }]
  set quad_outputs [get_ports {m_quad_tvalid m_quad_tdata[*] m_quad_tlast m_quad_tuser}]
  foreach {clock latency ports budget} [list \
    clk_core $core_latency $pixel_inputs 3.3 \
    clk_core $core_latency [get_ports m_quad_tready] 4.2 \
    clk_cfg $cfg_latency $register_inputs 7.5] {
    set_input_delay -clock $clock -max [expr {$latency + $budget}] $ports
    set_input_delay -clock $clock -min $latency $ports
  }
  foreach {clock latency ports budget} [list \
    clk_core $core_latency [get_ports s_pix_tready] 3.3 \
    clk_core $core_latency $quad_outputs 4.2 \
    clk_cfg $cfg_latency $register_outputs 7.5] {
    set_output_delay -clock $clock -max [expr {$budget - $latency}] $ports
    set_output_delay -clock $clock -min [expr {-$latency}] $ports
  }
}

# MODE AND RESETS
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
