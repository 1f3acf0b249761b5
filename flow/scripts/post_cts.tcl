# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built, so
# the constraints are read again here, after every change to the tree, and before timing repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latency {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# CROSSING REGISTERS
# The shadow copy takes the fabric register file into the core domain, and the status path runs back. The clock
# pins at both ends of every crossing path are collected once, so that the two trees can be compared where they meet.
proc register_clock_pin {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cells] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

proc crossing_clock_pins {} {
  set core [dict create]
  set fabric [dict create]
  foreach {from to} {fabric_clk clk clk fabric_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set launch [register_clock_pin [get_property $end startpoint]]
      set capture [register_clock_pin [get_property $end endpoint]]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      if {$from eq "clk"} {
        dict set core [get_full_name $launch] $launch
        dict set fabric [get_full_name $capture] $capture
      } else {
        dict set fabric [get_full_name $launch] $launch
        dict set core [get_full_name $capture] $capture
      }
    }
  }
  if {![dict size $core] || ![dict size $fabric]} {
    error "no crossing registers found between clk and fabric_clk"
  }
  return [list [dict values $core] [dict values $fabric]]
}

proc mean_latency {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [mean $values]
}

# FABRIC TREE BALANCE
# The core tree passes the root gate, a unit gate and a leaf gate, so its registers see the edge later than the
# fabric registers do. A chain of buffers at the fabric clock pin delays the whole fabric tree by the difference at
# the crossing registers. Fabric paths and the fabric port budgets move with it.
set balance_cell BUFx4_ASAP7_75t_R
set fabric_net [[$block findBTerm fabric_clk] getNet]
set pin_box [[$block findBTerm fabric_clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]

lassign [crossing_clock_pins] core_pins fabric_pins
set core_latency [mean_latency $core_pins]
set fabric_latency [mean_latency $fabric_pins]
puts [format "crossing registers: %d core, %d fabric, core %.1f ps, fabric %.1f ps" [llength $core_pins] \
  [llength $fabric_pins] $core_latency $fabric_latency]
set step 0.0
set inserted 0
while {$core_latency - $fabric_latency > $step / 2.0 && $inserted < 80} {
  insert_buffer -net [$fabric_net getName] -buffer_cell $balance_cell -location [list $chain_x $chain_y] \
    -buffer_name fabric_balance_$inserted
  incr inserted
  set previous $fabric_latency
  set core_latency [mean_latency $core_pins]
  set fabric_latency [mean_latency $fabric_pins]
  set step [expr {$fabric_latency - $previous}]
}
puts [format "fabric balance: %d buffers, core %.1f ps, fabric %.1f ps" $inserted $core_latency $fabric_latency]

# SRAM CLOCKS
# Each SRAM has its own leaf gate. The gate's clock pin is moved up the register tree, through buffers only, until
# the SRAM's clock pin sees the edge at least early_offset before the registers beside the gate. The SRAM inputs
# need 50 ps of hold at every corner, which the registers' clock-to-output and wire (about 20 ps at the fast corner)
# do not give, and 80 ps at the slow corner is about 45 ps at the fast one. The read path gains the same time.
set early_offset 80.0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set sram_clock [clock_pin $inst]
  set gate [[driver_of [$sram_clock getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: clock pin is not driven by a clock gate"
  }
  set gate_clock [clock_pin $gate]
  set register_latency [latency $gate_clock]
  set levels 0
  while {$register_latency - [latency $sram_clock] < $early_offset} {
    set driver [driver_of [$gate_clock getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[input_of [$driver getInst]] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    incr levels
  }
  puts [format "%s: gate clock moved up %d levels, SRAM clock %.1f ps before the registers" [$inst getName] \
    $levels [expr {$register_latency - [latency $sram_clock]}]]
}

# REPAIR
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
