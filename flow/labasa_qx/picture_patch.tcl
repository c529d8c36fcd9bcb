source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/spares.tcl
source $root/flow/lib/picture.tcl

set database $root/build/${design}_mfix/6_final.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database [file normalize $::env(PICTURE_DB)]
}
set edits $root/eco/${design}_mfix/edits.txt
if {[info exists ::env(PICTURE_EDITS)]} {
  set edits [file normalize $::env(PICTURE_EDITS)]
}
set nets_file [file normalize $::env(PICTURE_NETS)]
set folder [file dirname $database]
if {[info exists ::env(PICTURE_DIR)]} {
  set folder [file normalize $::env(PICTURE_DIR)]
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc find_inst {name where} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "$where: no instance $name" }
  return $inst
}

proc find_net {name where} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "$where: no net $name" }
  return $net
}

# EDIT LIST
# Names may hold backslashes (insert_word\[45\]), so lines are split on
# white space, never read as Tcl lists.
set roles [dict create]
set pins [dict create]
set file [open $edits]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set where "$edits:$number"
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $fields]} continue
  set rest [lassign $fields action name]
  switch -- "$action [llength $rest]" {
    "take 0" {
      find_inst $name $where
      dict set roles $name taken
    }
    "drive 2" - "rewire 2" {
      lassign $rest pin net
      if {[[find_inst $name $where] findITerm $pin] eq "NULL"} { error "$where: $name has no pin $pin" }
      find_net $net $where
      if {[string match ${spare_prefix}* $name] && ![dict exists $roles $name]} {
        error "$where: $name is a spare that no earlier line takes"
      }
      if {$action eq "drive" && (![dict exists $roles $name] || [dict get $roles $name] ne "taken")} {
        error "$where: $name drives but is not taken"
      }
      if {![dict exists $roles $name]} { dict set roles $name rewired }
      if {$action eq "rewire" && [dict get $roles $name] eq "rewired"} { dict lappend pins $name $pin }
    }
    "tie 2" {
      lassign $rest pin level
      if {[[find_inst $name $where] findITerm $pin] eq "NULL"} { error "$where: $name has no pin $pin" }
      if {$level ni {low high}} { error "$where: tie level $level is neither low nor high" }
      if {![dict exists $roles $name]} { dict set roles $name rewired }
      dict lappend pins $name $pin=[expr {$level eq "low" ? 0 : 1}]
    }
    "free 0" {
      find_inst $name $where
      dict set roles $name freed
    }
    default { error "$where: cannot read '$line'" }
  }
}
close $file
if {![dict size $roles]} { error "$edits holds no edits" }

# REROUTED NETS
set nets {}
set file [open $nets_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set name [string trim $line]
  if {$name eq ""} continue
  set net [find_net $name $nets_file:$number]
  if {[$net getWire] eq "NULL"} { error "$nets_file:$number: $name has no routing" }
  lappend nets $name
}
close $file
if {![llength $nets]} { error "$nets_file names no nets" }
puts "patch: [dict size $roles] instances edited, [llength $nets] nets rerouted"

# VIEWS
# Windows on the hash sites of the 1.1 base, in um. Each is grown over the
# edited instances within 150 um of it, and edits further from both (the
# ID register) get a view of their own.
set windows {
  queue_hash {2030 560 2255 700}
  new_read_slot {870 585 1150 655}
}
set margin 10.0
set reach 150.0
set views $windows
set members [dict create]
dict for {name role} $roles {
  set box [[$block findInst $name] getBBox]
  set ix0 [expr {[$box xMin] / $dbu}]
  set iy0 [expr {[$box yMin] / $dbu}]
  set ix1 [expr {[$box xMax] / $dbu}]
  set iy1 [expr {[$box yMax] / $dbu}]
  set nearest other
  set best $reach
  dict for {view window} $windows {
    lassign $window x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $ix1, $ix0 - $x1) + max(0, $y0 - $iy1, $iy0 - $y1)}]
    if {$distance <= $best} {
      set nearest $view
      set best $distance
    }
  }
  if {![dict exists $views $nearest]} {
    dict set views $nearest [list $ix0 $iy0 $ix1 $iy1]
  }
  lassign [dict get $views $nearest] x0 y0 x1 y1
  dict set views $nearest [list [expr {min($x0, $ix0 - $margin)}] [expr {min($y0, $iy0 - $margin)}] \
    [expr {max($x1, $ix1 + $margin)}] [expr {max($y1, $iy1 + $margin)}]]
  dict lappend members $nearest $name
}

# CELLS AND THE REROUTED NETS
# No layer is shown, so of the routing only the highlighted nets are drawn.
# Highlight groups: 1 yellow, 2 cyan, 3 magenta, 4 red.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
foreach net $nets {
  gui::highlight_net $net 1
}
set group {rewired 2 taken 3 freed 4}
set colour {rewired cyan taken magenta freed red}
dict for {name role} $roles {
  gui::highlight_inst $name [dict get $group $role]
}
set legend {magenta "taken spare" cyan "rewired gate" red "freed gate" yellow "rerouted net"}

set width 1600
set size 12
dict for {view box} $views {
  lassign $box x0 y0 x1 y1
  set across [expr {max($x1 - $x0, 120.0)}]
  set x0 [expr {0.5 * ($x0 + $x1 - $across)}]
  set x1 [expr {$x0 + $across}]
  set height [expr {max($y1 - $y0, 0.35 * $across)}]
  set y0 [expr {0.5 * ($y0 + $y1 - $height)}]
  set y1 [expr {$y0 + $height}]
  set scale [expr {$across / double($width)}]
  set strip [expr {2.0 * $size * $scale}]
  set labels {}
  if {[dict exists $members $view]} {
    foreach name [dict get $members $view] {
      set box [[$block findInst $name] getBBox]
      set text $name
      if {[dict exists $pins $name]} { append text " " [join [dict get $pins $name] ,] }
      lappend labels [list $text [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [dict get $colour [dict get $roles $name]]]
    }
  }
  gui::clear_labels
  foreach label [place_labels $labels [list $x0 $y0 $x1 $y1] $width $size] {
    lassign $label text x y
    set index [lsearch -index 0 -exact $labels $text]
    add_label -position [list $x $y] -anchor center -color [lindex $labels $index 5] -size $size $text
  }

  # Legend in a strip along the top
  set x [expr {$x0 + $size * $scale}]
  set y [expr {$y1 + 0.5 * $strip}]
  foreach {legend_colour text} [list white $view {*}$legend] {
    add_label -position [list $x $y] -anchor "left center" -color $legend_colour -size $size $text
    set x [expr {$x + (0.68 * [string length $text] + 3) * $size * $scale}]
  }

  # Scale ruler, bottom left
  gui::clear_rulers
  foreach length {100 50 20 10 5} {
    if {$length <= $across / 8} break
  }
  set y [expr {$y0 + 1.5 * $size * $scale}]
  gui::add_ruler [expr {$x0 + $size * $scale}] $y [expr {$x0 + $size * $scale + $length}] $y
  set image $folder/patch_$view.png
  save_image -area [list $x0 $y0 $x1 [expr {$y1 + $strip}]] -width $width $image
  puts "picture: $image ([llength $labels] edited instances)"
}
