source [file join [file dirname [info script]] setup.tcl]

# EXTRACTION
# Run in a session of its own, because extract_parasitics drops the router's
# patches from the wires it reads, and a later detailed route in the same
# session then repairs every net.
set database [file normalize $::env(EXTRACT_DB)]
set prefix [file normalize $::env(EXTRACT_SPEF)]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $database

# The kit's rules hold no via resistance
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $prefix.spef

# CORNERS
# The rules are nominal. Maximum and minimum RC take 1.12 and 0.88 of their
# capacitance, the spread of the kit's other rule sets, as sign-off does.
set file [open $prefix.spef]
set text [read $file]
close $file
if {![string match "*\n\*D_NET*" $text] || [string first "*C_UNIT 1 PF" $text] < 0} {
  error "extraction of $database wrote no routed net"
}
# With a slash inside a flat name, a reader would look for a module there
set header [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
  set text [string map {"*DIVIDER /" "*DIVIDER |"} $text]
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set start [string first "*C_UNIT 1 PF" $text]
  set file [open ${prefix}_$corner.spef w]
  puts -nonewline $file [string replace $text $start [expr {$start + 11}] "*C_UNIT $scale PF"]
  close $file
}
file delete $prefix.spef
puts "extracted $database into ${prefix}_{slow,typ,fast}.spef"
