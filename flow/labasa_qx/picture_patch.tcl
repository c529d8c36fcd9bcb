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

proc net_driver {net where} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "$where: [$net getName] has no driving cell"
}

proc inst_box {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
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
      set driver [net_driver [find_net $net $where] $where]
      if {[string match ${spare_prefix}* $name] && ![dict exists $roles $name]} {
        error "$where: $name is a spare that no earlier line takes"
      }
      if {$action eq "drive" && (![dict exists $roles $name] || [dict get $roles $name] ne "taken")} {
        error "$where: $name drives but is not taken"
      }
      if {![dict exists $roles $name]} { dict set roles $name rewired }
      if {$action eq "rewire" && [dict get $roles $name] eq "rewired"} { dict lappend pins $name "$pin \u2190 $driver" }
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

# REROUTED NETS AND THEIR DRIVERS
set nets {}
set drivers {}
set file [open $nets_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set name [string trim $line]
  if {$name eq ""} continue
  set net [find_net $name $nets_file:$number]
  if {[$net getWire] eq "NULL"} { error "$nets_file:$number: $name has no routing" }
  lappend nets $name
  set driver [net_driver $net $nets_file:$number]
  if {![dict exists $roles $driver] && $driver ni $drivers} { lappend drivers $driver }
}
close $file
if {![llength $nets]} { error "$nets_file names no nets" }
puts "patch: [dict size $roles] instances edited, [llength $nets] nets rerouted, [llength $drivers] other drivers"

# SPARE GROUPS
# The groups beside the hash are those within 100 um of the centre of its
# registers, as they were placed.
set group_boxes [dict create]
set group_cells [dict create]
dict for {group kinds} [spare_groups $block] {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  dict for {kind insts} $kinds {
    foreach inst $insts {
      lassign [inst_box $inst] ix0 iy0 ix1 iy1
      set x0 [expr {min($x0, $ix0)}]
      set y0 [expr {min($y0, $iy0)}]
      set x1 [expr {max($x1, $ix1)}]
      set y1 [expr {max($y1, $iy1)}]
      dict lappend group_cells g$group [$inst getName]
    }
  }
  dict set group_boxes g$group [list $x0 $y0 $x1 $y1]
}
set hash_x {}
set hash_y {}
foreach inst [$block getInsts] {
  if {![regexp {^u_boundary\.(head_|read_|queue_|new_)} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend hash_x [expr {0.5 * ($x0 + $x1)}]
  lappend hash_y [expr {0.5 * ($y0 + $y1)}]
}
if {![llength $hash_x]} { error "$database: no hash registers in u_boundary" }
set hash_cx [expr {[tcl::mathop::+ {*}$hash_x] / [llength $hash_x]}]
set hash_cy [expr {[tcl::mathop::+ {*}$hash_y] / [llength $hash_y]}]
set beside {}
dict for {group box} $group_boxes {
  lassign $box x0 y0 x1 y1
  if {hypot(0.5 * ($x0 + $x1) - $hash_cx, 0.5 * ($y0 + $y1) - $hash_cy) <= 100} { lappend beside $group }
}
if {![llength $beside]} { error "$database: no spare group within 100 um of the hash registers" }
puts [format "spare groups beside the hash: %s (%d registers at %.0f, %.0f um)" [join $beside " "] \
  [llength $hash_x] $hash_cx $hash_cy]

# VIEWS
# Sites of the hash in the 1.1 base, in um. Edited cells and drivers within
# 150 um of a site are drawn in its view, and those further from both (the
# ID register) in a view of their own. Each view is sized to its cells and
# to the spare groups beside the hash nearest it.
set sites {
  queue_hash {2195 615 2245 690}
  new_read_slot {1020 610 1135 640}
}
set reach 150.0

proc nearest_site {box sites reach} {
  lassign $box ix0 iy0 ix1 iy1
  set nearest other
  dict for {site window} $sites {
    lassign $window x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $ix1, $ix0 - $x1) + max(0, $y0 - $iy1, $iy0 - $y1)}]
    if {$distance <= $reach} {
      set nearest $site
      set reach $distance
    }
  }
  return $nearest
}

set members [dict create]
dict for {name role} $roles {
  set box [inst_box [$block findInst $name]]
  dict lappend members [nearest_site $box $sites $reach] [list $role $name {*}$box]
}
foreach name $drivers {
  set box [inst_box [$block findInst $name]]
  dict lappend members [nearest_site $box $sites $reach] [list driver $name {*}$box]
}
foreach group $beside {
  set box [dict get $group_boxes $group]
  set view [nearest_site $box $sites Inf]
  if {[dict exists $members $view]} { dict lappend members $view [list group $group {*}$box] }
}

# CELLS AND THE REROUTED NETS
# No layer is shown, so of the routing only the highlighted nets are drawn.
# Highlight groups: 1 yellow, 2 cyan, 3 magenta, 4 red.
show_cells_only
foreach net $nets {
  gui::highlight_net $net 1
}
set highlight {rewired 2 taken 3 freed 4}
dict for {name role} $roles {
  gui::highlight_inst $name [dict get $highlight $role]
}

# MARKS
# The GUI fills highlighted cells and draws no outline, text backing or strip
# of its own, so KLayout draws the outlines, labels and legend over the
# saved image.
set colour {rewired cyan taken magenta freed red driver orange group magenta}
set width 1600
set size 15
set ruler 20
set margin 10.0
set label_colour [dict create]
set label_weight [dict create]
dict for {view objects} $members {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach object $objects {
    lassign $object - - ox0 oy0 ox1 oy1
    set x0 [expr {min($x0, $ox0 - $margin)}]
    set y0 [expr {min($y0, $oy0 - $margin)}]
    set x1 [expr {max($x1, $ox1 + $margin)}]
    set y1 [expr {max($y1, $oy1 + $margin)}]
  }
  set across [expr {max($x1 - $x0, 120.0)}]
  set x0 [expr {0.5 * ($x0 + $x1 - $across)}]
  set x1 [expr {$x0 + $across}]
  set height [expr {max($y1 - $y0, 0.35 * $across)}]
  set y0 [expr {0.5 * ($y0 + $y1 - $height)}]
  set y1 [expr {$y0 + $height}]

  # Other groups that reach into the view are marked too
  dict for {name box} $group_boxes {
    if {$name in $beside} continue
    lassign $box gx0 gy0 gx1 gy1
    if {$gx0 < $x1 && $x0 < $gx1 && $gy0 < $y1 && $y0 < $gy1} {
      lappend objects [list group $name [expr {max($gx0, $x0)}] [expr {max($gy0, $y0)}] \
        [expr {min($gx1, $x1)}] [expr {min($gy1, $y1)}]]
    }
  }

  set marks [list "area $x0 $y0 $x1 $y1" "font $size" "scale $ruler"]
  set labels {}
  set kinds {}
  set used 0
  foreach object $objects {
    lassign $object kind name ox0 oy0 ox1 oy1
    lappend kinds $kind
    set text $name
    if {[dict exists $pins $name]} { append text " " [join [dict get $pins $name] ", "] }
    lappend labels [list $text $ox0 $oy0 $ox1 $oy1]
    dict set label_colour $text [dict get $colour $kind]
    dict set label_weight $text [expr {$kind eq "group" ? "bold" : "normal"}]
    if {$kind eq "driver"} { lappend marks "outline orange $ox0 $oy0 $ox1 $oy1" }
    if {$kind eq "group"} {
      foreach cell [dict get $group_cells $name] {
        if {[dict exists $roles $cell]} { set used 1 }
        lappend marks "outline magenta [inst_box [$block findInst $cell]]"
      }
    }
  }
  foreach label [place_labels $labels [list $x0 $y0 $x1 $y1] $width $size] {
    lassign $label text x y
    lappend marks "label [dict get $label_colour $text] [dict get $label_weight $text] $x $y $text"
  }

  lappend marks "legend text white $view"
  set driver_text [expr {$view eq "other" ? "driver" : "fold gate"}]
  foreach {kind style text} [list rewired fill "rewired gate" driver outline $driver_text taken fill "taken spare" \
      freed fill "freed gate"] {
    if {$kind in $kinds} { lappend marks "legend $style [dict get $colour $kind] $text" }
  }
  lappend marks "legend line yellow rerouted net"
  if {"group" in $kinds} {
    lappend marks "legend outline magenta [expr {$used ? "spare group" : "spare group, unused by this patch"}]"
  }

  set image $folder/patch_$view.png
  set plain [file rootname $image]_plain.png
  set marks_file [file rootname $image].marks
  save_image -area [list $x0 $y0 $x1 $y1] -width $width $plain
  set file [open $marks_file w]
  fconfigure $file -encoding utf-8
  puts $file [join $marks \n]
  close $file
  exec klayout -z -nc -rx -r $flow_dir/picture_marks.py \
    -rd source=$plain -rd marks=$marks_file -rd target=$image >@ stdout 2>@ stderr
  file delete $plain $marks_file
  puts "picture: $image ([llength $objects] objects marked)"
}
