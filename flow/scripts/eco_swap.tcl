# ECO ON THE ROUTED DATABASE: THRESHOLD-VOLTAGE SWAPS
# Reads the routed database as detailed routing left it (5_route_routed.odb), extracts it with the extraction rules
# of the final stage, and mends the slew that the wire estimate before routing missed, by swapping the driver of each
# such net for the same cell at a lower threshold voltage (_R to _L, _L to _SL), and then the hold slack that it
# missed, by swapping cells of the short paths for the same cell at a higher threshold voltage (below). The cells of one function and size
# share their outline and pin shapes across threshold voltages, so no cell moves and no wire changes. A swap is kept
# only if the net then meets the ECO's bar and the worst setup and hold slack through the driver stay at least as
# good as before or above zero; otherwise it is undone. The swaps are made on a fresh copy of the routed database and
# written as 5_route.odb, which the final stage reads; the stage's report lists them.
#
# The metal fill of the final stage is not in this database. On run k the worst pin read the same slew with and
# without it, and the bar lies ECO_SLEW_MARGIN percent (5) below each pin's limit. A pin over the limit itself that
# no swap mends stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 5}]
set report_file $::env(REPORTS_DIR)/5_4_eco_swap.rpt
set report [open $report_file w]

if {[env_var_exists_and_non_empty ECO_SPEF]} {
  # A saved extraction of this same database (for a probe of the stage only).
  set spef $::env(ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Pins whose slew at a corner is over the given fraction of their limit, as {pin slew limit}. The limit is the
# libraries' (the same at every pin of a corner: the worst pin's is taken); for a fraction below 1 a design-wide limit
# of that fraction is set for the report and set back to the libraries' after it.
proc slew_report {corner violators} {
  sta::redirect_string_begin
  if {$violators} {
    report_check_types -max_slew -corner $corner -violators -digits 4
  } else {
    report_check_types -max_slew -corner $corner -digits 4
  }
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend rows [list $pin $slew $limit]
    } elseif {[regexp {[0-9]} $line] && ![regexp {^-+$} $line]} {
      error "ECO swap: unread line in the slew report: $line"
    }
  }
  return $rows
}

# Pins over the fraction of their limit at any corner, with their worst slew over the corners, in name order. Run m
# met every limit at SS and missed it at FF on one net whose input pins carry more capacitance at FF, so every corner
# is read.
proc slew_over {scale} {
  set worst_slew [dict create]
  foreach corner $::env(CORNERS) {
    set worst [slew_report $corner 0]
    if {[llength $worst] != 1} {
      error "ECO swap: the slew report gave no worst pin at the $corner corner"
    }
    set limit [lindex $worst 0 2]
    set_max_transition [expr {$scale * $limit}] [current_design]
    set rows [slew_report $corner 1]
    set_max_transition $limit [current_design]
    foreach row $rows {
      lassign $row pin slew
      if {$slew > $scale * $limit && (![dict exists $worst_slew $pin] || $slew > [lindex [dict get $worst_slew $pin] 0])} {
        dict set worst_slew $pin [list $slew $limit]
      }
    }
  }
  set over {}
  dict for {pin figures} $worst_slew {
    lappend over [list $pin {*}$figures]
  }
  return [lsort -index 0 $over]
}

proc worst_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set s [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $s] && $s < $worst} {
      set worst $s
    }
  }
  return $worst
}

proc driver_of {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [[$block findITerm $name] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The same cell at the next lower threshold voltage, if the kit has it in every corner's libraries.
proc faster_cell {master} {
  foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
    if {[string match "*$from" $master]} {
      set other [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$other]] > 0} {
        return $other
      }
    }
  }
  return ""
}

proc master_of {inst} {
  return [[[ord::get_db_block] findInst $inst] getMaster]
}

set scale [expr {1.0 - $margin / 100.0}]
set start [slew_over 1.0]
set near [slew_over $scale]
puts $report "ECO SWAP: bar ${margin}% below each pin's slew limit at every corner ($::env(CORNERS))"
puts $report "before: [llength $start] pins over their limit, [llength $near] over the bar"
foreach item $near {
  puts $report [format "  over the bar: %s %.1f ps (limit %.1f ps)" {*}$item]
}

set swapped {}
set swaps {}
set drivers [lsort -unique [lmap item $near {driver_of [lindex $item 0]}]]
foreach item $near {
  if {[driver_of [lindex $item 0]] eq ""} {
    puts $report "  no driving cell for [lindex $item 0] (driven from a port)"
  }
}
foreach inst $drivers {
  if {$inst eq ""} continue
  set setup_before [worst_slack $inst max]
  set hold_before [worst_slack $inst min]
  set original [[master_of $inst] getName]
  set done 0
  while {!$done} {
    set current [[master_of $inst] getName]
    set next [faster_cell $current]
    if {$next eq ""} break
    replace_cell $inst $next
    set setup_after [worst_slack $inst max]
    set hold_after [worst_slack $inst min]
    set mine {}
    foreach item [slew_over $scale] {
      if {[driver_of [lindex $item 0]] eq $inst} {
        lappend mine $item
      }
    }
    if {($hold_after >= min($hold_before, 0.0)) && ($setup_after >= min($setup_before, 0.0))} {
      if {[llength $mine] == 0} {
        set done 1
      }
    } else {
      replace_cell $inst $current
      break
    }
  }
  set final [[master_of $inst] getName]
  if {$final ne $original} {
    lappend swapped $inst
    lappend swaps $inst $final
    puts $report [format "  swapped %s: %s to %s, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" $inst \
      $original $final $setup_before [worst_slack $inst max] $hold_before [worst_slack $inst min]]
  } else {
    puts $report "  not swapped $inst ($original): no faster cell met the bars"
  }
}

# HOLD: SWAPS TOWARD SLOWER CELLS
# Routed and extracted, the flow's hold slack at FF lay within 5.6 ps of sign-off's near zero on every path class of
# run p2 and run q (runs/run_q.rst), apart from the scan inputs and crossings, whose own margins in the flow's
# constraints leave them 15 to 40 ps pessimistic, and the SE pins, which sign-off holds constant in each mode. The
# tree's estimate, by contrast, was up to 35 ps optimistic at the section type 6 data inputs, whose long input wires
# routing made faster. So an endpoint of the other classes whose hold slack at either corner lies below
# ECO_HOLD_MARGIN (9 ps: 5.6 plus 3, rounded up) has the cells of its worst path swapped, from the endpoint back, for
# the same cell at the next higher threshold voltage (_SL to _L, _L to _R), which moves no cell and no wire. A swap is
# kept only if the endpoint's hold slack rises, the worst hold through the cell does not fall, the worst setup through
# it stays at ECO_SETUP_RESERVE (30 ps) or above, or where it was if it was below, and no pin of its net goes over
# the slew bar. Registers, clock gates, latches and macros are never swapped.
source [file join [file dirname [info script]] path_class.tcl]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 9.0}]
set setup_reserve [expr {[env_var_exists_and_non_empty ECO_SETUP_RESERVE] ? $::env(ECO_SETUP_RESERVE) : 30.0}]

proc slower_cell {master} {
  foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match "*$from" $master]} {
      set other [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$other]] > 0} {
        return $other
      }
    }
  }
  return ""
}

proc swappable {inst} {
  set master [[ord::get_db_block] findInst $inst]
  set master [$master getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {SDF* DFF* DHL* DLL* ICG*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Endpoints under the margin at either corner, worst first, as {pin slack class {cells of the path, endpoint first}}.
proc hold_short {margin} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      if {![$end is_top_level_port] && [[[sta::sta_to_db_pin $end] getMTerm] getName] eq "SE"} {
        continue
      }
      set class [path_class $path]
      if {$class in {scan_input crossing}} {
        continue
      }
      set slack [get_property $path slack]
      if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
        continue
      }
      # The points run from the clock source through the launch tree to the startpoint: only the data path counts.
      set start_name [get_full_name [get_property $path startpoint]]
      set started 0
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$started} {
          set started [expr {[get_full_name $pin] eq $start_name}]
          continue
        }
        if {[$pin is_top_level_port]} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal]} {
          set cells [linsert $cells 0 [[$iterm getInst] getName]]
        }
      }
      dict set found $name [list $slack $class $cells]
    }
  }
  set rows {}
  dict for {name figures} $found {
    lappend rows [list $name {*}$figures]
  }
  return [lsort -real -index 1 $rows]
}

proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_min]
}

set short [hold_short $hold_margin]
puts $report "ECO HOLD: bar $hold_margin ps of hold slack at every corner, setup reserve $setup_reserve ps"
puts $report "before: [llength $short] endpoints under the bar"
set hold_swaps 0
foreach row $short {
  lassign $row end slack class cells
  set before $slack
  foreach inst $cells {
    if {[endpoint_slack $end] >= $hold_margin} {
      break
    }
    if {![swappable $inst]} {
      continue
    }
    set original [[master_of $inst] getName]
    while {[endpoint_slack $end] < $hold_margin} {
      set current [[master_of $inst] getName]
      set next [slower_cell $current]
      if {$next eq ""} break
      set end_before [endpoint_slack $end]
      set setup_before [worst_slack $inst max]
      set hold_before [worst_slack $inst min]
      replace_cell $inst $next
      set setup_after [worst_slack $inst max]
      set over 0
      foreach item [slew_over $scale] {
        if {[driver_of [lindex $item 0]] eq $inst} {
          set over 1
        }
      }
      if {[endpoint_slack $end] <= $end_before || [worst_slack $inst min] < $hold_before || $over ||
          $setup_after < min($setup_before, $setup_reserve)} {
        replace_cell $inst $current
        break
      }
    }
    set final [[master_of $inst] getName]
    if {$final ne $original} {
      lappend swaps $inst $final
      incr hold_swaps
      puts $report [format "  swapped %s: %s to %s for %s (%s), endpoint hold now %.1f ps, worst setup through it %.1f ps" \
        $inst $original $final $end $class [endpoint_slack $end] [worst_slack $inst max]]
    }
  }
  puts $report [format "  %s (%s): hold %.1f to %.1f ps" $end $class $before [endpoint_slack $end]]
}
set end_short [hold_short $hold_margin]
puts $report "after: $hold_swaps cells swapped, [llength $end_short] endpoints under the bar"
foreach row $end_short {
  puts $report [format "  still under the bar: %s %.1f ps (%s)" {*}[lrange $row 0 2]]
}
puts $report [format "worst hold %.1f ps, worst setup %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [expr {1e12 * [sta::worst_slack_cmd max]}]]

# ECO_FAIL_SCALE below 1 lowers the limit at which the stage stops, to show it stop on a bad input.
set fail_scale [expr {[env_var_exists_and_non_empty ECO_FAIL_SCALE] ? $::env(ECO_FAIL_SCALE) : 1.0}]
set end_over [slew_over $fail_scale]
set end_near [slew_over $scale]
puts $report "after: [llength $swapped] drivers swapped, [llength $end_over] pins over [expr {100 * $fail_scale}]% of their limit, [llength $end_near] over the bar"
foreach item $end_near {
  puts $report [format "  still over the bar: %s %.1f ps (limit %.1f ps)" {*}$item]
}
if {[llength $end_over] > 0} {
  puts $report "ECO SWAP FAIL"
  close $report
  error "ECO swap: [llength $end_over] pins over [expr {100 * $fail_scale}]% of their slew limit after the swaps (report $report_file)"
}
puts $report "ECO SWAP PASS"
close $report

# The extraction re-encodes the wires of the database it ran on (on run k it dropped the 6 nm line-end extensions of
# ten M2 segments, which sign-off's LVS then missed in the GDS). So the swaps are made on a fresh copy of the routed
# database, which no extraction has touched, and that copy is written.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_route_routed.odb
set routed_block [[$routed_db getChip] getBlock]
foreach {inst master} $swaps {
  set target [$routed_block findInst $inst]
  set cell [$routed_db findMaster $master]
  if {$target eq "NULL" || $cell eq "NULL" || ![$target swapMaster $cell]} {
    error "ECO swap: could not swap $inst to $master in the routed database"
  }
}
odb::write_db $routed_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO swap: [expr {[llength $swaps] / 2}] swaps written to 5_route.odb on the routed database as detailed routing left it"
