# SCAN CHAINS AS LAID OUT
# Procedures shared by the patch stage's chain report, the chain check and
# the floorplan check. A chain is traced from its scan_out port back to its
# scan_in port through scan flops (SCD) and buffers or delay cells (A).

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A dict: ok (1 when the trace reaches scan_in[index]), flops (from scan_in
# to scan_out) and why (what stopped a trace that did not reach it)
proc trace_scan_chain {block index} {
  set flops {}
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [dict create ok 0 flops {} why "scan_out\[$index\] has no net"]
  }
  set net [$port getNet]
  set seen [dict create]
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      return [dict create ok 0 flops $flops why "loop at net [$net getName]"]
    }
    dict set seen [$net getName] 1
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$index\]" in $ports} {
        return [dict create ok 1 flops $flops why ""]
      }
      return [dict create ok 0 flops $flops why "net [$net getName] has no driver and is not scan_in\[$index\]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[chain_is_scan_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [dict create ok 0 flops $flops why "[$inst getName] ($master) drives the chain"]
    }
    if {$net eq "NULL"} {
      return [dict create ok 0 flops $flops why "[$inst getName] has no net on its input"]
    }
  }
}

# The chain report of the flow: a line for each chain, with its clock,
# length, first and last flop, and a note for each synchronizer
proc read_chain_report {path} {
  if {![file readable $path]} {
    error "no chain report $path"
  }
  set chains [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) (clk_core|clk_cfg) (\d+) (\S+) (\S+)$} $line -> index clock length first last]} {
      dict set chains $index [dict create clock $clock length $length first $first last $last]
    } elseif {![regexp {^  \S+ -> \S+$} $line]} {
      close $stream
      error "line $number of $path not understood: $line"
    }
  }
  close $stream
  return $chains
}

# Spares that an edit list takes: each is a functional cell from then on
source [file join [file dirname [info script]] edits.tcl]
proc edit_list_takes {path} {
  return [dict keys [dict get [read_edit_list $path] taken]]
}

# A spare flop is named spare_gNN_core_N or spare_gNN_cfg_N. Taken ones are
# functional flops and belong on a chain like every other.
proc spare_flop_name {name} {
  return [regexp {^spare_g\d+_(core|cfg)_\d+$} $name]
}
