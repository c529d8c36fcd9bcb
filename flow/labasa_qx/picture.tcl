source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl

set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_views
read_db $build_dir/$stage.odb

# Cells, macros and pins only, and for a routed stage the signal layers
# The TopMetal1 straps (25.2 um pitch) and the nets' flight lines hide the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
if {$stage ne "3_place"} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1800 $build_dir/$stage.png
