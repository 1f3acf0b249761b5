# ECO ON THE ROUTED DATABASE: THRESHOLD-VOLTAGE SWAPS
# Reads the routed database as detailed routing left it (5_route_routed.odb), extracts it with the extraction rules
# of the final stage, and mends the slew that the wire estimate before routing missed, by swapping the driver of each
# such net for the same cell at a lower threshold voltage (_R to _L, _L to _SL). The cells of one function and size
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
