# HOLD ENDPOINTS LEFT BY REPAIR
# The resizer's hold repair after the tree stops with endpoints still inside the margin (RSZ-0064). In run g's
# first tree they were the crossings into the shadow registers, register-interface inputs and scan inputs, up to
# 40 ps short at FF with setup slack to spare. Each such endpoint gets a buffer of its own in front of the pin,
# round after round, as long as its setup slack stays above setup_reserve.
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

set margin $::env(HOLD_SLACK_MARGIN)
set setup_reserve 100.0
set mend_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts [format "round %d: %d endpoints within %s ps, worst hold %.1f ps" $round [llength $paths] $margin \
    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]]
  # The paths go stale once anything else is timed, so their endpoints are taken first.
  set ends {}
  foreach path $paths {
    lappend ends [get_property $path endpoint]
  }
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
    $buffer setLocation {*}[[$iterm getInst] getLocation]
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
