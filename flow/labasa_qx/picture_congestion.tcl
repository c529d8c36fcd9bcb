source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
if {[info exists ::env(PICTURE_DIR)]} {
  set build_dir [file normalize $::env(PICTURE_DIR)]
}
set_thread_count $threads

# The global route of the route stage, run again on its database
read_views
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -allow_congestion

# Congestion over cells and macros
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1800 $build_dir/5_1_grt_congestion.png
