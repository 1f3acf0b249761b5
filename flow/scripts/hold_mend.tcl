# HOLD ENDPOINTS LEFT BY REPAIR
# The resizer's repair after the tree holds every path to the common margin (HOLD_SLACK_MARGIN). Each path class has a
# margin of its own (HOLD_CLASS_MARGINS), and an endpoint still inside its class margin gets a buffer of its own in
# front of the pin, round after round, as long as its setup slack stays above setup_reserve. In run g's first tree
# these were the crossings into the shadow registers, register-interface inputs and scan inputs, up to 40 ps short at
# FF with setup slack to spare.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
source [file join [file dirname [info script]] path_class.tcl]

# A class may carry a margin of its own at one corner, as CLASS@CORNER.
set margins [dict create {*}$::env(HOLD_CLASS_MARGINS)]
set widest [tcl::mathfunc::max {*}[dict values $margins]]
proc class_margin {margins class corner} {
  if {[dict exists $margins $class@$corner]} {
    return [dict get $margins $class@$corner]
  }
  if {![dict exists $margins $class]} {
    error "hold mending: no margin for class $class"
  }
  return [dict get $margins $class]
}
set setup_reserve 100.0
set mend_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  # The paths go stale once anything else is timed, so their endpoints are taken first.
  set ends {}
  set short [dict create]
  set worst ""
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $widest -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set class [path_class $path]
      set slack [get_property $path slack]
      set end [get_property $path endpoint]
      if {$slack < [class_margin $margins $class $corner] && $end ni $ends} {
        lappend ends $end
        dict incr short $class
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
  }
  puts [format "round %d: %d endpoints within their class margin (%s), worst hold %s ps" $round [llength $ends] \
    $short [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  set iterms {}
  foreach pin $ends {
    if {[get_property $pin slack_max] >= $setup_reserve} {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  set mended 0
  foreach iterm $iterms {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $mend_master hold_mend_$inserted]
    set inner [odb::dbNet_create $block hold_mend_net_$inserted]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    # At the pin, not at the cell's origin: a bank's origin lies up to its height from its pins, and a buffer placed
    # there put a 23 fF wire in front of bank 0's ce_in (-79 ps of setup at SS).
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
    incr mended
  }
  if {!$mended} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "hold mending buffers: $inserted"
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] net_order.tcl]
order_net_pins
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
