# Holds the routed database to the clock and utilization targets of the plan, at one corner a session
# (CHECK_CORNER = slow or fast). CHECK_STAGE names another routed database than 6_final. The report ends in PASS or FAIL, and the flow's target fails on FAIL.
# PORT_SPREAD_PS, INSERTION_MAX_PS and UTILIZATION_MAX override the limits, for the run that must fail.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(CHECK_CORNER)
set lib_files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib_file $lib_files {
  read_liberty $lib_file
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

set port_spread_limit [expr {[info exists ::env(PORT_SPREAD_PS)] ? $::env(PORT_SPREAD_PS) : 30.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 400.0}]
set utilization_limit [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 70.0}]
set report_file $::env(REPORTS_DIR)/6_check_$corner.rpt
set lines {}
set failures 0

proc verdict {ok text} {
  upvar lines lines failures failures
  if {$ok} {
    lappend lines "pass  $text"
  } else {
    lappend lines "FAIL  $text"
    incr failures
  }
}

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc summary {pins} {
  set values {}
  foreach pin $pins {
    lappend values [latency $pin]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}

report_checks -path_delay max -group_path_count 1 > /dev/null

# UTILIZATION
# Standard cells over the core less the macros and their keep-outs, as the placer sees it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization <= $utilization_limit}] [format "utilization %.1f%% of the free core (limit %.0f%%)" \
  $utilization $utilization_limit]

# INSERTION DELAY AND PORT REGISTERS
# Each clock's port registers take the budgets of the interface, so their arrivals must lie close to their mean.
set port_groups [dict create \
  clk [list [get_ports {srs_tvalid srs_tdata[*] srs_tuser srs_tlast st6_tvalid st6_tdata[*] st6_tkeep[*] st6_tlast \
      wgt_ready}] [get_ports {srs_tready st6_tready wgt_valid wgt_data[*] wgt_exponent[*] wgt_subband[*] \
      wgt_antenna[*] wgt_last}]] \
  fabric_clk [list [get_ports -filter "direction == input" axil_*] \
    [concat [get_ports -filter "direction == output" axil_*] [get_ports irq]]]]
dict for {clock ports} $port_groups {
  lassign $ports inputs outputs
  set clocked [all_registers -clock $clock -clock_pins]
  lassign [summary $clocked] mean minimum maximum count
  verdict [expr {$maximum <= $insertion_limit}] [format \
    "%s insertion delay: mean %.1f ps, %.1f to %.1f ps over %d registers, skew %.1f ps (limit %.0f ps)" \
    $clock $mean $minimum $maximum $count [expr {$maximum - $minimum}] $insertion_limit]

  set port_cells [concat [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
    [get_cells -of_objects [get_fanin -to $outputs -startpoints_only -flat]]]
  set port_pins [lsort -unique [clock_pins_of [lsort -unique $port_cells]]]
  lassign [summary $port_pins] mean minimum maximum count
  set spread [expr {max($maximum - $mean, $mean - $minimum)}]
  verdict [expr {$spread <= $port_spread_limit}] [format \
    "%s port registers: mean %.1f ps, %.1f to %.1f ps over %d registers, %.1f ps from the mean (limit %.0f ps)" \
    $clock $mean $minimum $maximum $count $spread $port_spread_limit]
}

set channel [open $report_file w]
puts $channel "corner $corner, database $stage"
foreach line $lines {
  puts $channel $line
}
puts $channel [expr {$failures ? "FINAL CHECK FAIL" : "FINAL CHECK PASS"}]
close $channel
puts [join $lines "\n"]
