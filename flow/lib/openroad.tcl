proc read_views {} {
  global tech_lef cell_lef kit macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics_model {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_constraints {} {
  global flow_dir
  # Scan enable stays free in the flow so that shift paths get hold repair
  set ::scan_enable_free 1
  read_sdc $flow_dir/func.sdc
  # Checked as sign-off checks them
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints
  set_parasitics_model
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc report_setup {stage} {
  global report_dir
  set file $report_dir/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/$stage.endpoints.rpt
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  puts "$stage: [exec tail -3 $file]"
}
