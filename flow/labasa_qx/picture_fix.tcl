source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/spares.tcl
source $root/flow/lib/picture.tcl

foreach name {PICTURE_DB PICTURE_EDITS PICTURE_NETS PICTURE_FILE} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db [file normalize $::env(PICTURE_DB)]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# TAKEN SPARES AND ROUTED NETS
# Names may hold backslashes, so lines are split on white space.
set taken {}
set file [open $::env(PICTURE_EDITS)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $fields 0] eq "take"} {
    if {[$block findInst [lindex $fields 1]] eq "NULL"} { error "no instance [lindex $fields 1]" }
    lappend taken [lindex $fields 1]
  }
}
close $file
set nets {}
set file [open $::env(PICTURE_NETS)]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { error "no net $name" }
  lappend nets $name
}
close $file
if {![llength $taken] || ![llength $nets]} { error "no taken spares or no routed nets" }
puts "picture: [llength $taken] taken spares, [llength $nets] routed nets"

# Group labels of the taken spares, at the group's cells
set outlines {}
dict for {group kinds} [spare_groups $block] {
  set used 0
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  dict for {kind insts} $kinds {
    foreach inst $insts {
      if {[$inst getName] in $taken} { set used 1 }
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / $dbu)}]
      set y0 [expr {min($y0, [$box yMin] / $dbu)}]
      set x1 [expr {max($x1, [$box xMax] / $dbu)}]
      set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    }
  }
  if {$used} { lappend outlines [list g$group $x0 $y0 $x1 $y1] }
}

# CELLS, TAKEN SPARES IN MAGENTA, ROUTED NETS IN YELLOW
show_cells_only
foreach net $nets {
  gui::highlight_net $net 1
}
foreach name $taken {
  gui::highlight_inst $name 3
}
foreach {size suffix} {13 "" 20 _small_full} {
  gui::clear_labels
  foreach label [place_labels $outlines $die_box 1600 $size] {
    lassign $label name x y
    add_label -position [list $x $y] -anchor center -color white -size $size $name
  }
  save_image -area $die_box -width 1600 [file rootname $::env(PICTURE_FILE)]$suffix.png
}
set full [file rootname $::env(PICTURE_FILE)]_small_full.png
exec klayout -b -r $flow_dir/picture_shrink.py -rd source=$full -rd target=[file rootname $::env(PICTURE_FILE)]_small.png -rd width=800 >@ stdout
file delete $full
puts "picture: $::env(PICTURE_FILE)"
