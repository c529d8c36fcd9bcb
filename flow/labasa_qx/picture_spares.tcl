source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/spares.tcl
source $root/flow/lib/picture.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database [file normalize $::env(PICTURE_DB)]
}
set image $build_dir/[file rootname [file tail $database]]_spares.png
if {[info exists ::env(PICTURE_FILE)]} {
  set image [file normalize $::env(PICTURE_FILE)]
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# GROUP OUTLINES
set groups [spare_groups $block]
if {![dict size $groups]} { error "$database holds no spare groups" }
set outlines {}
dict for {group kinds} $groups {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  dict for {kind insts} $kinds {
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / $dbu)}]
      set y0 [expr {min($y0, [$box yMin] / $dbu)}]
      set x1 [expr {max($x1, [$box xMax] / $dbu)}]
      set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    }
  }
  lappend outlines [list g$group $x0 $y0 $x1 $y1]
}
puts "spare groups: [llength $outlines]"

# CELLS ONLY
# Routing, the power grid, placement regions and pins are hidden, so the
# grey standard cells, the SRAM outlines and the magenta spares remain.
show_cells_only
select -type Inst -name ${spare_prefix}* -highlight 3
gui::clear_selections

# FULL AND README SIZES
# The GUI leaves out cells less than a few pixels tall, so the README copy
# is drawn at full width with larger labels and halved by KLayout.
foreach {size suffix} {13 "" 20 _small_full} {
  gui::clear_labels
  foreach label [place_labels $outlines $die_box 1600 $size] {
    lassign $label name x y
    add_label -position [list $x $y] -anchor center -color white -size $size $name
  }
  save_image -area $die_box -width 1600 [file rootname $image]$suffix.png
}
puts "picture: $image"
set full [file rootname $image]_small_full.png
exec klayout -b -r $flow_dir/picture_shrink.py -rd source=$full -rd target=[file rootname $image]_small.png -rd width=800 >@ stdout
file delete $full
