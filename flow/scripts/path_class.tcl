# HOLD PATH CLASSES
# The class of a timing path by where it starts and ends: a port, an SRAM, a clock gate's enable, a crossing between
# the two clocks, or two registers of one clock, whose shift (SI) and functional paths are told apart by how much of
# the tree the two registers share (one leaf net, one clock gate, or two gates).
proc clock_net {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The first clock gate above a leaf net, or the clock port for the registers ahead of the root gate.
proc clock_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[$end is_top_level_port]} {
    return output
  }
  set end_term [sta::sta_to_db_pin $end]
  set end_inst [$end_term getInst]
  if {[[$end_inst getMaster] isBlock]} {
    return sram_input
  }
  if {[$start is_top_level_port]} {
    return [expr {[string match scan_in* [get_full_name $start]] ? "scan_input" : "input"}]
  }
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  if {[[$start_inst getMaster] isBlock]} {
    return sram_output
  }
  if {[string match ICG* [[$end_inst getMaster] getName]]} {
    return enable
  }
  if {[string match DLL* [[$start_inst getMaster] getName]]} {
    return lockup
  }
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    return crossing
  }
  set prefix [expr {[[$end_term getMTerm] getName] eq "SI" ? "shift_" : ""}]
  set start_leaf [clock_net $start_inst]
  set end_leaf [clock_net $end_inst]
  if {$start_leaf eq $end_leaf} {
    return ${prefix}leaf
  }
  if {[clock_gate $start_leaf] eq [clock_gate $end_leaf]} {
    return ${prefix}gate
  }
  return ${prefix}gates
}
