yosys -import
source [file join [file dirname [info script]] setup.tcl]

# A level synthesized from patched copies writes into its own folder
if {[info exists ::env(SYNTH_DIR)]} {
  set build_dir [file normalize $::env(SYNTH_DIR)]
  set report_dir $build_dir/reports
  file mkdir $report_dir
}

set lib_slow [lindex [corner_libs slow] 0]
set rtl_files [lsort [glob $root/rtl/*.v]]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}

# KIT MACROS AND CELLS AS BLACK BOXES
foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}

# RTL
read_verilog -defer {*}$rtl_files
hierarchy -check -top $design
# Adders and counters take a Kogge-Stone carry tree in place of the ripple
# chain, which gave 60 gate levels on a 32-bit increment.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

# REGISTER NAMES
# Split buses first so that each flop is named after its own bit.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel
abc -script $flow_dir/abc.script -liberty $lib_slow -constr $constraints -D 8333 {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $report_dir/synth_check.rpt check
tee -o $report_dir/synth_stat.rpt stat -liberty $lib_slow
check -assert -mapped

proc count_cells {selection} {
  global build_dir
  set file $build_dir/selection.txt
  tee -q -o $file select -list $selection
  set channel [open $file]
  set count [llength [split [string trim [read $channel]] "\n"]]
  close $channel
  return $count
}

set total [count_cells t:sg13g2_*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set counts [format "cells %d, logic %d, buffers %d, ties %d, macros %d" \
  $total [expr {$total - $buffers - $ties}] $buffers $ties [count_cells t:RM_IHPSG13_*]]
puts $counts
set channel [open $report_dir/synth_counts.rpt w]
puts $channel $counts
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
