# ECO ON THE ROUTED DATABASE
# Reads the routed database as detailed routing left it (5_route_routed.odb), extracts its parasitics, and repairs
# what the routed timing still misses: slew and capacitance (repair_design), then hold and setup (repair_timing),
# both corners loaded, each with its own annotation of the same extraction. Only new and resized cells move, the
# wires of every net that touches them are removed, and the router routes those nets again. The result is written
# as 5_route.odb, which the final stage reads (make -C flow final ECO=1).
#
# Status: the steps through repair, legalization and wire removal ran on run e's routed database (6 slew buffers,
# 174 hold buffers, 356 nets to route again at a 5 ps hold margin); the detailed route and everything after it has
# not run yet. The database it reads has no metal fill, whose extraction gave run e's clock arrivals 133 ps more on
# average than this one does, so its slack is not yet the sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_route_eco.spef

proc annotate {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # One extraction, read once for each corner, so that the fast corner is annotated too.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] $slew $cap]
}

annotate $spef
puts "before the ECO: [violations]"

# Cells as routed: master and location of each, so that the nets of every cell that changes can be found.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The routed database is held to the extracted figures with small margins only: the flow's own margins stand in
# for the extraction before routing and are already spent.
set eco_slew_margin 5
set eco_hold_margin 5
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# Unchanged cells stay where they are: only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "cells added: $added, nets to route again: $rerouted"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

annotate $spef
puts "after the ECO: [violations]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
