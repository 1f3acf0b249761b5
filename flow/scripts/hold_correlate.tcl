source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# INPUTS
# HOLD_DB is a flow database and HOLD_SPEF its extraction. Without HOLD_SPEF the wires are estimated as the flow's
# repair sees them, from placement or (HOLD_ESTIMATE = global_routing) from the database's global routes. HOLD_SIGNOFF
# is sign-off's timing folder of the same layout.
set database $::env(HOLD_DB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set estimate [expr {[info exists ::env(HOLD_ESTIMATE)] ? $::env(HOLD_ESTIMATE) : "placement"}]
set near [expr {[info exists ::env(HOLD_NEAR)] ? $::env(HOLD_NEAR) : 30.0}]
set facts {}
foreach mode {func shift} {
  lappend facts $::env(HOLD_SIGNOFF)/$mode/FF/sta.tsv
}
foreach file [concat $database $spef $facts] {
  if {![file isfile $file]} {
    error "hold correlation: $file is missing"
  }
}

# FLOW TIMING
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$estimate eq "global_routing" && ![grt::have_routes]} {
  error "hold correlation: $database holds no global routes"
} else {
  estimate_parasitics -$estimate
}

# SIGN-OFF SLACK
# Both modes time every D and SI pin, so an endpoint takes the worse of the two.
set signoff [dict create]
foreach file $facts {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
      continue
    }
    set pin [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
      dict set signoff $pin $slack
    }
  }
  close $channel
}
if {![dict size $signoff]} {
  error "hold correlation: no hold slack in $facts"
}

source [file join [file dirname [info script]] path_class.tcl]

# DIFFERENCES
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set differences [dict create]
set flow_worst 1e9
# HOLD_TABLE names a file for the slacks of every matched endpoint.
set table [expr {[info exists ::env(HOLD_TABLE)] && $::env(HOLD_TABLE) ne "" ? [open $::env(HOLD_TABLE) w] : ""}]
set unmatched [dict create]
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  if {![dict exists $signoff $name]} {
    dict incr unmatched [lindex [split $name /] end]
    continue
  }
  set slack [get_property $path slack]
  set flow_worst [expr {min($flow_worst, $slack)}]
  set class [path_class $path]
  dict lappend differences $class [list [expr {$slack - [dict get $signoff $name]}] $name $slack]
  if {$table ne ""} {
    puts $table [format "%s\t%.2f\t%.2f\t%s" $class $slack [dict get $signoff $name] $name]
  }
}
if {$table ne ""} {
  close $table
}
set matched [expr {[llength $paths] - [tcl::mathop::+ 0 {*}[dict values $unmatched]]}]
if {!$matched} {
  error "hold correlation: no endpoint of $database matched sign-off's"
}

# REPORT
# Flow slack less sign-off slack at FF, in ps, so that a positive figure is optimistic. The last columns count the
# endpoints whose flow slack is below HOLD_NEAR, the ones that a hold margin decides, and give their worst difference.
puts "hold correlation: $database, [expr {$spef eq "" ? "$estimate estimate" : $spef}], fast corner"
puts [format "endpoints: %d flow, %d sign-off, %d matched; worst flow hold %.1f ps, worst sign-off hold %.1f ps" \
  [llength $paths] [dict size $signoff] $matched $flow_worst [tcl::mathfunc::min {*}[dict values $signoff]]]
puts "flow endpoints without sign-off slack, by pin: $unmatched"
puts [format "%-22s %6s %7s %7s %7s %6s %7s  %s" class count mean worst p99.9 near "worst" "worst endpoint"]
set labels {shift_leaf "shift, one leaf" shift_gate "shift, one gate" shift_gates "shift, two gates"
  leaf "functional, one leaf" gate "functional, one gate" gates "functional, two gates" sram_input "SRAM inputs"
  sram_output "SRAM outputs" input "input ports" scan_input "scan inputs" output "output ports"
  enable "gate enables" crossing "crossings" lockup "lockup latches"}
foreach {class label} $labels {
  if {![dict exists $differences $class]} {
    puts [format "%-22s %6d" $label 0]
    continue
  }
  set values [lsort -real -index 0 [dict get $differences $class]]
  set count [llength $values]
  set sum 0.0
  set near_count 0
  set near_worst ""
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
    if {[lindex $value 2] < $near} {
      incr near_count
      set near_worst [format %.1f [lindex $value 0]]
    }
  }
  set rank [expr {max(0, int(ceil(0.999 * $count)) - 1)}]
  puts [format "%-22s %6d %7.1f %7.1f %7.1f %6d %7s  %s" $label $count [expr {$sum / $count}] [lindex $values end 0] \
    [lindex $values $rank 0] $near_count [expr {$near_count ? $near_worst : "-"}] [lindex $values end 1]]
}
