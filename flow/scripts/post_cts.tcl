source [file join [file dirname [info script]] net_order.tcl]
order_net_pins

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

# The values are summed in sorted order, so that the mean does not depend on the order of the list.
proc mean {values} {
  set sum 0.0
  foreach value [lsort -real $values] {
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

proc is_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match BUF* $name] || [string match ICG* $name]} {
    return 0
  }
  return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc half_perimeter {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Halves a group of sinks along its longer side until each part spans at most the limit.
proc split_sinks {iterms limit} {
  lassign [half_perimeter $iterms] dx dy
  if {$dx + $dy <= $limit || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [iterm_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend second [lindex $entry 1]
  }
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

# Registers of the clock on a path from or to a port. scan_en is left out, since both sign-off modes hold it constant.
proc port_register_pins {{clock clk}} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk fabric_clk scan_en}} {
      lappend inputs $port
    }
  }
  # The cells are taken in name order. Sorted as Tcl handles they followed memory addresses, which differ from run
  # to run, and the port balance below moves the first register it meets behind each upper net.
  set cells [dict create]
  foreach cell [concat [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
    [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    dict set cells [get_full_name $cell] $cell
  }
  set pins {}
  foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    foreach pin [get_pins -of_objects $cell] {
      set names {}
      foreach pin_clock [get_property $pin clocks] {
        lappend names [get_name $pin_clock]
      }
      if {[get_property $pin is_register_clock] && $clock in $names} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Sign-off holds the port registers to the mean arrival over every register of the clock, not to their own mean.
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# LEAF NETS
# The routed leaf nets lie on the lower layers, where a wire has about four times the resistance of the estimate
# that balances the tree. In run e the leaf nets of the section type 6 write gate spanned up to 80 um and gave its
# registers a 92 ps edge at TT (limit 60 ps). Each register leaf net wider than split_limit (half perimeter) is
# split into groups of at most that span. A leaf buffer is cloned, one copy a group at the group's centre, each
# driven from the buffer's own input net, so that the registers keep the depth of every other leaf. In run f a
# buffer was inserted below the leaf instead, and the three latest port registers sat one buffer and a 19 um
# detour behind their neighbours. A leaf that a clock gate drives directly gets one new buffer a group.
set split_limit 30.0
set split_cell BUFx12_ASAP7_75t_L
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match {[BI][UC][FG]*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[is_register_sink $iterm]} {
      lappend sinks $iterm
    } else {
      incr other
    }
  }
  if {$other || [llength $sinks] < 2} {
    continue
  }
  lassign [half_perimeter $sinks] dx dy
  if {$dx + $dy <= $split_limit} {
    continue
  }
  set groups [split_sinks $sinks $split_limit]
  set net_name [$net getName]
  set leaf_buffer [$driver getInst]
  set cloned [string match BUF* [[$leaf_buffer getMaster] getName]]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach group $groups {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm $group {
      lappend pins [sta_pin $iterm]
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    if {!$cloned} {
      insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
      incr split_buffers
      continue
    }
    set master [$leaf_buffer getMaster]
    if {$index == 0} {
      set copy $leaf_buffer
    } else {
      set copy [odb::dbInst_create $block $master clock_split_$split_buffers]
      set copy_net [odb::dbNet_create $block clock_split_net_$split_buffers]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[input_of $leaf_buffer] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr split_buffers
    }
    $copy setLocation [expr {int($cx * $dbu - [$master getWidth] / 2)}] [expr {int($cy * $dbu - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split_nets
  puts [format "leaf net %s: %d sinks over %.1f x %.1f um, %d groups" $net_name [llength $sinks] $dx $dy \
    [llength $groups]]
}
puts "leaf nets split: $split_nets, buffers: $split_buffers"

# The tree builder leaves some leaf buffers where the branch point of its topology lay, not beside their registers.
# In run f one buffer of the section type 6 write gate stood 68 um from its seven registers, and the leaf wire gave
# them a 77 ps edge at TT (limit 60 ps). Every buffer whose register leaf is more than driver_limit from it moves to
# the centre of its registers, where the legalizer finds it a site. Its input wire grows instead, which drives only
# buffer inputs.
set driver_limit 10.0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && ![string match clock_split* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[is_register_sink $iterm]} {
      lappend sinks $iterm
    } else {
      incr other
    }
  }
  if {$other || ![llength $sinks]} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  lassign [iterm_xy $driver] dx dy
  set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
  if {$distance <= $driver_limit} {
    continue
  }
  set buffer [$driver getInst]
  set dbu [$block getDbUnitsPerMicron]
  set master [$buffer getMaster]
  $buffer setLocation [expr {int($cx * $dbu - [$master getWidth] / 2)}] [expr {int($cy * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  incr moved_drivers
  puts [format "leaf driver %s moved %.1f um to its %d registers" [$buffer getName] $distance [llength $sinks]]
}
puts "leaf drivers moved: $moved_drivers"
if {$split_buffers || $moved_drivers} {
  detailed_placement
  estimate_parasitics -placement
}

# UNGATED REGISTERS
# The power controller, the wake register and the core reset synchronizer take the clock ahead of the root gate.
# The tree builder balances them against the gated tree with a chain of delay buffers, and in run e it overshot:
# they saw the edge about 78 ps after the port registers' mean, both estimated and extracted, and they are port
# registers. The chain is shortened (or lengthened) by whole buffers until their mean arrival is nearest the mean of
# the port registers. A bypassed buffer drives nothing and is removed with its net.
proc ungated_registers {clock_net} {
  set found {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[is_register_sink $iterm]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The chain above a register's leaf: buffers in series whose output nets have a single load each.
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  # climb to the first net with one load, driven by a buffer
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set buffer [$driver getInst]
    if {$loads == 1} {
      lappend chain $buffer
    } elseif {[llength $chain]} {
      break
    }
    set net [[input_of $buffer] getNet]
  }
  return $chain
}

set clock_net [[$block findBTerm clk] getNet]
set ungated [ungated_registers $clock_net]
if {[llength $ungated]} {
  set target [mean_latency [clock_registers clk]]
  set ungated_pins {}
  foreach iterm $ungated {
    lappend ungated_pins [sta_pin $iterm]
  }
  set before [mean_latency $ungated_pins]
  # chain of the first ungated register, from its leaf upward; the buffer below the chain keeps its place
  set chain [delay_chain [lindex $ungated 0]]
  set length [llength $chain]
}
# Without a chain, and late, the registers of each ungated leaf are moved up the tree to the input net of their leaf
# buffer, round after round, as long as that brings their mean arrival nearer the mean of all registers. A round
# that overshoots by more than it gains is undone, and a buffer left driving nothing is removed with its net.
if {[llength $ungated] && $length < 2 && $before > $target} {
  set leaf_iterms [dict create]
  foreach iterm $ungated {
    dict lappend leaf_iterms [[$iterm getNet] getName] $iterm
  }
  set moved 0
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {[mean_latency $ungated_pins] - $target}]
    set previous $leaf_iterms
    set next [dict create]
    dict for {net_name iterms} $leaf_iterms {
      set net [$block findNet $net_name]
      set driver [driver_of $net]
      set up ""
      if {$driver ne "" && [regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        set up [[input_of [$driver getInst]] getNet]
      }
      if {$up eq "" || $up eq "NULL" || [string match INV* [[[$driver getInst] getMaster] getName]]} {
        dict set next $net_name $iterms
        continue
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $up
      }
      dict lappend next [$up getName] {*}$iterms
    }
    if {$next eq $previous} {
      break
    }
    estimate_parasitics -placement
    set new_gap [expr {[mean_latency $ungated_pins] - $target}]
    puts [format "ungated registers: round %d, %.1f ps late before, %.1f ps after" $round $gap $new_gap]
    if {abs($new_gap) >= abs($gap)} {
      dict for {net_name iterms} $previous {
        set net [$block findNet $net_name]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
      }
      estimate_parasitics -placement
      break
    }
    set leaf_iterms $next
    incr moved
    if {$new_gap <= 0.0} {
      break
    }
  }
  # leaf buffers that now drive nothing
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1 &&
          ![llength [[$iterm getNet] getBTerms]] && [string match clk* [[$iterm getNet] getName]]} {
        set out_net [$iterm getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        break
      }
    }
  }
  estimate_parasitics -placement
  puts [format "ungated registers: moved up %d levels, %d idle buffers removed, mean %.1f ps, all registers %.1f ps" \
    $moved $removed [mean_latency $ungated_pins] $target]
}
# Without a chain the tree builder left the ungated registers early. A buffer of the tree's cell is put above each of
# their leaves, round after round, as long as that brings their mean arrival nearer the mean of all registers.
if {[llength $ungated] && $length < 2 && $before <= $target} {
  set leaf_pins [dict create]
  foreach iterm $ungated {
    dict lappend leaf_pins [[$iterm getNet] getName] [sta_pin $iterm]
  }
  set early_cell [lindex $::env(CTS_BUF_LIST) 0]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {$target - [mean_latency $ungated_pins]}]
    dict for {net_name pins} $leaf_pins {
      set first [sta::sta_to_db_pin [lindex $pins 0]]
      set leaf_x [expr {[lindex [[$first getInst] getLocation] 0] / double([$block getDbUnitsPerMicron])}]
      set leaf_y [expr {[lindex [[$first getInst] getLocation] 1] / double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $early_cell -load_pins $pins -location [list $leaf_x $leaf_y] \
        -buffer_name ungated_delay_${round}_$added
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
    set new_gap [expr {$target - [mean_latency $ungated_pins]}]
    puts [format "ungated registers: round %d, %.1f ps early before, %.1f ps after" $round $gap $new_gap]
    if {$new_gap <= 0.0 || abs($new_gap) >= abs($gap)} {
      break
    }
  }
  puts [format "ungated registers: %d buffers added, mean %.1f ps, all registers %.1f ps" $added \
    [mean_latency $ungated_pins] $target]
} elseif {[llength $ungated] && $length >= 2} {
  set lowest [lindex $chain 0]
  set highest [lindex $chain end]
  set top_in [latency [input_of $highest]]
  set bottom_out 0.0
  foreach out [$lowest getITerms] {
    if {[$out isOutputSignal]} {
      set bottom_out [latency $out]
    }
  }
  set step [expr {($bottom_out - $top_in) / $length}]
  set remove [expr {int(round(($before - $target) / $step))}]
  if {$remove > $length - 1} {
    set remove [expr {$length - 1}]
  }
  puts [format "ungated registers: %d, mean %.1f ps, all registers %.1f ps, chain of %d buffers at %.1f ps" \
    [llength $ungated] $before $target $length $step]
  if {$remove > 0} {
    # the load below the chain moves up to the input net of the remove-th buffer from the bottom
    set below {}
    foreach out [$lowest getITerms] {
      if {[$out isOutputSignal]} {
        foreach load [[$out getNet] getITerms] {
          if {$load ne $out} {
            set below $load
          }
        }
      }
    }
    set new_net [[input_of [lindex $chain [expr {$remove - 1}]]] getNet]
    $below disconnect
    $below connect $new_net
    foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
      set out_net ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set out_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      if {$out_net ne "" && $out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
  } elseif {$remove < 0} {
    for {set i 0} {$i < -$remove} {incr i} {
      insert_buffer -net [[[input_of $lowest] getNet] getName] -buffer_cell [[$lowest getMaster] getName] \
        -buffer_name ungated_delay_$i
    }
  }
  estimate_parasitics -placement
  puts [format "ungated registers: %d buffers %s, mean %.1f ps, all registers %.1f ps" [expr {abs($remove)}] \
    [expr {$remove >= 0 ? "removed" : "added"}] [mean_latency $ungated_pins] [mean_latency [clock_registers clk]]]
}

# FABRIC TREE BALANCE
# The core tree passes the root gate, a unit gate and a leaf gate, so its registers see the edge later than the
# fabric registers do. A chain of buffers at the fabric clock pin delays the whole fabric tree by the difference at
# the crossing registers. Fabric paths and the fabric port budgets move with it.
# The chain is of the tree's own threshold voltage. In run g's first tree it was RVT, which slows more than the LVT
# tree from FF to SS: balanced at SS, the fabric registers saw the edge 70 ps before the core registers at FF, and
# hold repair left the crossing paths up to 34 ps short.
set balance_cell BUFx4_ASAP7_75t_L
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

# Each SRAM's gate goes beside the macro's clock pin, in the pin channel. Left to the placer, the gate of bank 6
# stood in the neighbouring channel, and its routed wire around the bank gave the macro's clock pin a 105 ps edge
# at TT (limit 60 ps). The gate's own clock wire from a tree buffer is driven harder and crosses open rows.
set macro_halo 1.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set sram_clock [clock_pin $inst]
  set gate [[driver_of [$sram_clock getNet]] getInst]
  set macro_box [$inst getBBox]
  lassign [$sram_clock getAvgXY] ok pin_x pin_y
  if {!$ok} {
    set pin_box [$sram_clock getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set gate_width [[$gate getMaster] getWidth]
  set gap [expr {round(($macro_halo + 0.3) * $dbu)}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - $gate_width}]
  }
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - 2 * $row_height)}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  puts [format "%s: gate placed at %.2f %.2f, clock pin at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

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

# SRAM-ONLY GATES
# The loop above never passes another gate, so the eight estimate banks stop at the bank gate, which clocks nothing
# but their own gates. The tree builder had balanced that gate's branch against the latest registers with a chain of
# delay buffers, so the bank clock pins were the latest clock pins of the tree: in run n they were 1.2 ps after the
# latest register on this estimate and 15.0 ps after it once routed at SS (607.2 ps against the insertion bar of
# 600 ps), and bank 6's write data missed hold at FF by 2.8 ps. A gate whose every load is an SRAM's gate is moved up
# the tree, through buffers only, one level a step, until its latest SRAM clock pin sees the edge at least sram_lead
# before the latest register of the clock; sram_lead covers the 14 ps that routing added in run n. A step that brings
# no gain is undone. A bypassed buffer left without a load is removed. The banks' gate enables lose the same time
# and are repaired below with the rest.
set sram_lead 30.0
estimate_parasitics -placement
set sram_parents [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set sram_clock [clock_pin $inst]
  set gate [[driver_of [$sram_clock getNet]] getInst]
  set parent [driver_of [[clock_pin $gate] getNet]]
  if {$parent ne "" && [string match ICG* [[[$parent getInst] getMaster] getName]]} {
    dict lappend sram_parents [[$parent getInst] getName] [sta_pin $sram_clock]
  }
}
proc latest_latency {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
# The loop above leaves the buffers it bypassed on the gate's net. A buffer whose output drives nothing but such
# buffers is removed with its output net, so that neither the check below nor the wire estimate sees it.
proc remove_dead_buffers {net} {
  set live 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr live
      continue
    }
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net eq "" || $out_net eq "NULL" || [remove_dead_buffers $out_net]} {
      incr live
    } else {
      odb::dbInst_destroy $inst
      if {$out_net ne "" && $out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
    }
  }
  return $live
}
proc sram_gate_only {parent} {
  foreach iterm [$parent getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    remove_dead_buffers [$iterm getNet]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set gate [$load getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        return 0
      }
      foreach gate_iterm [$gate getITerms] {
        if {[$gate_iterm isOutputSignal]} {
          foreach sink [[$gate_iterm getNet] getITerms] {
            if {$sink ne $gate_iterm && ![string match fakeram* [[[$sink getInst] getMaster] getName]]} {
              return 0
            }
          }
        }
      }
    }
  }
  return 1
}
foreach parent_name [lsort [dict keys $sram_parents]] {
  set parent [$block findInst $parent_name]
  set before [llength [$block getInsts]]
  if {![sram_gate_only $parent]} {
    continue
  }
  estimate_parasitics -placement
  puts [format "%s: %d buffers that drove nothing removed" $parent_name [expr {$before - [llength [$block getInsts]]}]]
  set pins [dict get $sram_parents $parent_name]
  set parent_clock [clock_pin $parent]
  set lead [expr {[latest_latency [clock_registers clk]] - [latest_latency $pins]}]
  set first $lead
  set bypassed {}
  while {$lead < $sram_lead} {
    set driver [driver_of [$parent_clock getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set below [$parent_clock getNet]
    $parent_clock disconnect
    $parent_clock connect [[input_of [$driver getInst]] getNet]
    estimate_parasitics -placement
    set now [expr {[latest_latency [clock_registers clk]] - [latest_latency $pins]}]
    if {$now <= $lead} {
      $parent_clock disconnect
      $parent_clock connect $below
      estimate_parasitics -placement
      break
    }
    lappend bypassed [$driver getInst]
    set lead $now
  }
  foreach buffer $bypassed {
    set out_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net ne "" && $out_net ne "NULL" && [llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
    }
  }
  estimate_parasitics -placement
  puts [format "%s: %d SRAMs, latest SRAM clock %.1f ps before the latest register, clock pin moved up %d levels, now %.1f ps" \
    $parent_name [llength $pins] $first [llength $bypassed] $lead]
}

# PORT BUFFERS
# The flow buffers the ports before scan is stitched, so a scan input can reach a flop's SI pin and a scan output
# can come straight from a flop. Every signal port whose net meets anything but buffers gets its own buffer beside
# the pin, as the other ports have: an input's buffer drives all of the net's loads, and an output's buffer drives
# only the port.
set port_cell BUFx4_ASAP7_75t_R
set port_master [[ord::get_db] findMaster $port_cell]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk fabric_clk}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    # the port keeps its net, which now meets only the buffer; the loads move to the buffer's output
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "port buffer at [$bterm getName]"
}
puts "port buffers added: $port_buffers"
global_connect
detailed_placement

# PORT REGISTER GATES
# A clock gate whose port registers see the edge, on average, more than balance_limit after the mean of all
# registers has its clock pin moved up the tree, through buffers only, one level a step, for as long as a step brings
# their mean at least gain_limit nearer the mean of all registers. A gate that feeds most of the tree, such as the
# root gate, moves the mean with its own registers and gains nothing, and its enable would only lose time. In run m the weight output's gate fed the head register, which drives
# the weight ports, 71 ps after the mean at the slow corner: the tree builder had balanced that gate's branch against
# the deepest unit gates with a chain of delay buffers. A bypassed buffer left without a load is removed.
set balance_limit 20.0
set gain_limit 5.0
estimate_parasitics -placement
set gate_ports [dict create]
foreach pin [port_register_pins clk] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[input_of [$driver getInst]] getNet]
      continue
    }
    if {[string match ICG* $master]} {
      dict lappend gate_ports [[$driver getInst] getName] $pin
    }
    break
  }
}
foreach gate_name [lsort [dict keys $gate_ports]] {
  set pins [dict get $gate_ports $gate_name]
  set gate_clock [clock_pin [$block findInst $gate_name]]
  set offset [expr {[mean_latency $pins] - [mean_latency [clock_registers clk]]}]
  set first $offset
  set bypassed {}
  while {$offset > $balance_limit} {
    set driver [driver_of [$gate_clock getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set below [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect [[input_of [$driver getInst]] getNet]
    estimate_parasitics -placement
    set now [expr {[mean_latency $pins] - [mean_latency [clock_registers clk]]}]
    if {abs($now) > abs($offset) - $gain_limit} {
      $gate_clock disconnect
      $gate_clock connect $below
      estimate_parasitics -placement
      break
    }
    lappend bypassed [$driver getInst]
    set offset $now
  }
  foreach buffer $bypassed {
    set out_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net ne "" && $out_net ne "NULL" && [llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
    }
  }
  if {[llength $bypassed] || $first > $balance_limit} {
    estimate_parasitics -placement
    puts [format "%s: %d port registers %.1f ps from the mean, clock pin moved up %d levels, now %.1f ps" \
      $gate_name [llength $pins] $first [llength $bypassed] $offset]
  }
}

# PORT REGISTERS
# A port register that sees the edge more than balance_limit after the mean of all registers is hung one level up
# its own gate's tree, onto the input net of its leaf buffer, where that net passes within reach_limit. In run f
# three weight output registers sat behind a split buffer whose leaf buffer stood 19 um away, and sign-off put
# them 58.7 ps after the mean at SS (limit 47 ps). A moved register loads the upper net and delays every register
# below it, so an upper net takes one register a round, and a round that widens the spread is undone whole.
set reach_limit 25.0
estimate_parasitics -placement
set all_mean [mean_latency [clock_registers clk]]
set port_pins [port_register_pins clk]
proc port_offsets {pins mean} {
  set worst 0.0
  set name ""
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}
lassign [port_offsets $port_pins $all_mean] worst worst_pin
puts [format "port registers: %d, all registers' mean %.1f ps, worst %.1f ps from it (%s)" [llength $port_pins] \
  $all_mean $worst $worst_pin]
for {set round 0} {$round < 3} {incr round} {
  set moves {}
  set used [dict create]
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $all_mean}]
    if {$offset <= $balance_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[input_of [$driver getInst]] getNet]
    if {[dict exists $used [$upper getName]]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    set nearest 1e9
    foreach other [$upper getITerms] {
      lassign [iterm_xy $other] ox oy
      set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
    }
    if {$nearest > $reach_limit} {
      continue
    }
    dict set used [$upper getName] 1
    $iterm disconnect
    $iterm connect $upper
    lappend moves [list $pin $iterm $leaf $offset]
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement
  set mean_now [mean_latency [clock_registers clk]]
  lassign [port_offsets $port_pins $mean_now] worst_now worst_pin
  if {abs($worst_now) >= abs($worst)} {
    foreach move $moves {
      lassign $move pin iterm leaf offset
      $iterm disconnect
      $iterm connect $leaf
    }
    estimate_parasitics -placement
    puts [format "port balance round %d: %d moves undone, worst would be %.1f ps (%s)" $round [llength $moves] \
      $worst_now $worst_pin]
    break
  }
  set worst $worst_now
  set all_mean $mean_now
  puts [format "port balance round %d: %d moves, worst %.1f ps from the mean (%s)" $round [llength $moves] $worst \
    $worst_pin]
}

# A port register more than balance_limit ahead of the mean gets a small buffer of its own in front of its clock pin.
set delay_cell BUFx2_ASAP7_75t_L
set delayed 0
foreach pin $port_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $all_mean}]
  if {$offset >= -$balance_limit} {
    continue
  }
  lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name port_delay_$delayed -net_name port_delay_net_$delayed
  incr delayed
  puts [format "port register %s: %.1f ps from the mean, delayed" [get_full_name $pin] $offset]
}
if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
  set all_mean [mean_latency [clock_registers clk]]
}
lassign [port_offsets $port_pins $all_mean] worst worst_pin
puts [format "port registers delayed: %d, worst %.1f ps from the mean (%s)" $delayed $worst $worst_pin]

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
scan_order_by_leaf

# REPAIR
# Every path is repaired to HOLD_SLACK_MARGIN here; hold mending on the saved tree takes each class to its own margin.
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
