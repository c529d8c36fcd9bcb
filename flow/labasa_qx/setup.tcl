# KIT
set design labasa_qx
set root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir $root/flow/labasa_qx
set build_dir $root/build/labasa_qx
set report_dir $build_dir/reports
file mkdir $report_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Cells are timed with the platform's Liberty, which sign-off reads too (it
# is an older revision than the kit's). The SRAMs' come from the kit, whose
# 1P files carry the read data's load limit in the right unit. SRAM Liberty
# files are named for -55 C at the fast corner.
array set corner_suffix {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc corner_libs {corner} {
  global kit macro_masters corner_suffix
  lassign $corner_suffix($corner) cell_suffix macro_suffix
  set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $macro_masters {
    lappend libs $kit/sg13g2_sram/lib/${master}_$macro_suffix.lib
  }
  return $libs
}

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_hor Metal3
set pin_layer_ver Metal2

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 4.5
set macro_spacing 17.5 ;# between neighbours in a row
set macro_halo 5.0
set row_to_block 40.0 ;# rows end this far from the east column
set pin_pitch 1.0
set pin_window_margin 20.0

# RUNS
set threads 8
