# A bad case for the chain check: the level's database with every taken
# spare flop cut out of its chain again, as the edit list of release 1.3
# left them. The flop after it takes the net of the flop before it, and the
# taken flop's scan inputs are left open.
# Each line "expect TEXT" names what the check's FAIL line must contain.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source $root/flow/lib/chains.tcl
read_db [file normalize $::env(CASE_DB)]
set block [ord::get_db_block]
set cut 0
foreach name [edit_list_takes $::env(CASE_EDITS)] {
  if {![spare_flop_name $name]} continue
  set inst [$block findInst $name]
  set q [[$inst findITerm Q] getNet]
  set scd [$inst findITerm SCD]
  set before [$scd getNet]
  set next {}
  foreach iterm [$q getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [chain_is_scan_flop [$iterm getInst]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1 || $before eq "NULL"} {
    error "$name is not stitched between two flops"
  }
  foreach object [list $inst $q $before] {
    $object setDoNotTouch 0
  }
  set after [lindex $next 0]
  $after disconnect
  $after connect $before
  $scd disconnect
  [$inst findITerm SCE] disconnect
  puts "expect $name"
  incr cut
}
if {$cut == 0} {
  error "no taken spare flop in $::env(CASE_EDITS)"
}
puts "expect functional flops off the chains"
odb::write_db [ord::get_db] [file normalize $::env(CASE_OUT)]
