source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl

set stage 6_final
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_views
read_db $build_dir/$stage.odb

# Signal layers dimmed under the cells, spare cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
if {$stage ne "3_place"} {
  foreach layer {Metal2 Metal3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
select -type Inst -name spare_g* -highlight 0
gui::clear_selections
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1800 $build_dir/${stage}_spares.png
