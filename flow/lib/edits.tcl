# EDIT LISTS
# A metal change's edit list (flow/labasa_qx/metal_patch.py reads the same
# form): the spares it takes and the gates it frees, each with its line.
# Its other lines are only read for their form. Errors name the line.
proc read_edit_list {path} {
  if {![file readable $path]} {
    error "no edit list $path"
  }
  set words_of {rewire 4 take 2 drive 4 free 2 tie 4 net 2 reroute 2}
  set taken [dict create]
  set freed [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {![dict exists $words_of $verb] || [llength $words] != [dict get $words_of $verb] ||
        ($verb eq "tie" && [lindex $words 3] ni {low high})} {
      close $stream
      error "edit list line $number not understood: [string trim $line]"
    }
    switch $verb {
      take { dict set taken [lindex $words 1] $number }
      free { dict set freed [lindex $words 1] $number }
    }
  }
  close $stream
  return [dict create taken $taken freed $freed]
}
