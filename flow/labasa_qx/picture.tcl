source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl

read_views
read_db $build_dir/3_place.odb

# Cells, macros and pins only
# The TopMetal1 straps (25.2 um pitch) and the nets' flight lines hide the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1800 $build_dir/3_place.png
