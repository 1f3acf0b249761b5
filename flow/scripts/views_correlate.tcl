set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set suffix [dict get {slow SS fast FF} $::env(VIEWS_CORNER)]
set side $::env(CORR_SIDE)
set work $::env(CORR_DIR)
set report_name $::env(CORR_NAME)
set bar $::env(CORR_BAR_PS)
set model_file [expr {[info exists ::env(CORR_MODEL)] && $::env(CORR_MODEL) ne ""
  ? $::env(CORR_MODEL) : "$views/${design}_$suffix.lib"}]
set carriers {carrier0 carrier1}
set top_file $work/corr_top_$suffix.v
set top_sdc $work/corr_top_$suffix.sdc
set flat_file $work/corr_flat_$suffix.txt
file mkdir $work

# The block never reads these inputs (doc/integration.rst, Pins), so neither side may time a path from them.
set unread {{st6_tkeep\[*\]} {axil_wstrb\[*\]} {axil_awaddr\[[01]\]} {axil_araddr\[[01]\]}}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Runs a command, returns its warnings and errors and stops on an error.
proc run_logged {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "$command: $message"
  }
  return [regexp -all -line -inline {^(?:Warning|Error)\M.*$} $output]
}

# Worst slack in ps of the paths from an input or to an output, or "none" where no constrained path exists.
proc port_slack {port check} {
  set object [get_ports $port]
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set slack none
  foreach path_end [find_timing_paths $side $object -path_delay [dict get {setup max hold min} $check] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]
}

# BLOCK PORTS
# Taken from the declarations of the view netlist, so the generated top follows the netlist that is timed.
set block_ports {}
set declared 0
foreach line [read_lines $views/$design.v] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb port]} {
    dict set block_ports $port [list $direction $msb $lsb]
    set declared 1
  } elseif {$declared && [string trim $line] ne ""} {
    break
  }
}
if {![dict size $block_ports]} {
  error "no port declarations found in $views/$design.v"
}

# PORT CONSTRAINTS OF THE BLOCK
# Clocks, budgets, drivers and loads come from the standalone constraints of the views at this corner. A budget
# that counts from a reference pin counts at the top from the mean register arrival of its clock.
set clock_lines {}
set derate_lines {}
set budgets {}
set drivers {}
set loads {}
foreach line [read_lines $views/${design}_func_$suffix.sdc] {
  if {[regexp {^create_clock -name (\w+) -period ([0-9.]+) } $line -> clock period]} {
    dict set clock_lines $clock period $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\w+)$} $line -> check value clock]} {
    dict set clock_lines $clock $check $value
  } elseif {[regexp {^set_timing_derate } $line]} {
    lappend derate_lines $line
  } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)? -add_delay( -reference_pin)?.* \[get_ports \{([^\}]+)\}\]$} \
               $line -> direction value clock bound referenced port]} {
    foreach limit [expr {$bound eq "" ? {min max} : [string trim $bound " -"]}] {
      dict set budgets $port $limit [list $direction $clock $value [expr {$referenced ne ""}]]
    }
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{([^\}]+)\}\]$} $line -> cell pin port]} {
    dict set drivers $port [list $cell $pin]
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    dict set loads $port $value
  }
}
if {[dict size $clock_lines] != 2 || ![dict size $budgets] || ![llength $derate_lines]} {
  error "standalone constraints ${design}_func_$suffix.sdc: [dict size $clock_lines] clocks,\
    [dict size $budgets] port budgets, [llength $derate_lines] derates"
}
set clocks [dict keys $clock_lines]

# Block ports by role. Every bit of every bus is one port.
proc unread {bit} {
  foreach pattern $::unread {
    if {[string match $pattern $bit]} {
      return 1
    }
  }
  return 0
}
set compared {}
set excluded {}
dict for {port shape} $block_ports {
  lassign $shape direction msb lsb
  set bits [list $port]
  if {$msb ne ""} {
    set bits {}
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend bits "$port\[$index\]"
    }
  }
  foreach bit $bits {
    if {$bit in $clocks} {
      dict set excluded $bit "clock pin"
    } elseif {$bit eq "scan_en"} {
      dict set excluded $bit "held at 0 in the functional mode, so it starts no path"
    } elseif {[unread $bit]} {
      dict set excluded $bit "never read"
    } else {
      dict set compared $bit $direction
    }
  }
}

# The top ports of a block port at every carrier, for a constraint.
proc top_ports {args} {
  set names {}
  foreach carrier $::carriers {
    foreach port $args {
      lappend names ${carrier}_$port
    }
  }
  return "\[get_ports {[join $names]}\]"
}

# The top's name of a block port at a carrier: the clock ports are shared.
proc top_name {carrier port} {
  return [expr {$port in $::clocks ? $port : "${carrier}_$port"}]
}

# The port nets of the block's SPEF, each as its lines with the name map applied.
proc port_nets {source} {
  set names {}
  set nets {}
  set net ""
  set input [open $source]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (.+)$} $line -> index name]} {
      dict set names $index $name
      continue
    }
    if {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> index cap]} {
      set net [dict get $names $index]
      if {![dict exists $::compared $net] && ![dict exists $::excluded $net]} {
        set net ""
      }
    }
    if {$net eq ""} {
      continue
    }
    set tokens {}
    foreach token [regexp -all -inline {\S+} $line] {
      if {[regexp {^\*(\d+)(:.*)?$} $token -> index rest]} {
        set token [dict get $names $index]$rest
      }
      lappend tokens $token
    }
    dict lappend nets $net $tokens
    if {$line eq "*END"} {
      set net ""
    }
  }
  close $input
  return $nets
}

# One node of a port net at a carrier. Internal nodes of a clock net are numbered apart for each carrier, because
# the clock nets of every carrier form one top net.
proc top_node {carrier net node} {
  set top [top_name $carrier $net]
  if {$node eq $net} {
    return $top
  }
  set number [string range $node [string length $net:] end]
  if {[string first $net: $node] == 0 && [string is integer -strict $number]} {
    set offset [expr {$net in $::clocks ? 1000000 * ([lsearch $::carriers $carrier] + 1) : 0}]
    return "$top:[expr {$offset + $number}]"
  }
  if {[regexp {^(.+):([^:]+)$} $node -> instance pin]} {
    return "$carrier/[string map {/ \\/} $instance]:$pin"
  }
  return ""
}

# Writes the port nets of every carrier as nets of the top. A coupling capacitance is taken to ground at the port
# net's own node, since its other net is annotated within the instance.
proc top_spef {source target} {
  set nets [port_nets $source]
  set header {}
  set input [open $source]
  while {[gets $input line] >= 0 && $line ne "*NAME_MAP"} {
    lappend header [regsub {^\*DESIGN .*} $line {*DESIGN "corr_top"}]
  }
  close $input
  set joined {}
  dict for {net lines} $nets {
    foreach carrier [expr {$net in $::clocks ? [list [lindex $::carriers 0]] : $::carriers}] {
      set total 0.0
      set sections {CONN {} CAP {} RES {}}
      foreach wanted [expr {$net in $::clocks ? $::carriers : [list $carrier]}] {
        set section ""
        foreach tokens $lines {
          set head [lindex $tokens 0]
          if {$head eq "*D_NET"} {
            set total [expr {$total + [lindex $tokens 2]}]
          } elseif {$head in {*CONN *CAP *RES}} {
            set section [string range $head 1 end]
          } elseif {$head eq "*END" || $head eq ""} {
            set section ""
          } elseif {$section eq "CONN"} {
            set entry [lreplace $tokens 1 1 [top_node $wanted $net [lindex $tokens 1]]]
            if {[lsearch -exact [dict get $sections CONN] $entry] < 0} {
              dict lappend sections CONN $entry
            }
          } elseif {$section eq "CAP" && [llength $tokens] == 4} {
            foreach node [lrange $tokens 1 2] {
              set mapped [top_node $wanted $net $node]
              if {$mapped eq [top_name $wanted $net] || [string first [top_name $wanted $net]: $mapped] == 0} {
                dict lappend sections CAP [list $mapped [lindex $tokens 3]]
                break
              }
            }
          } elseif {$section in {CAP RES}} {
            set entry {}
            foreach node [lrange $tokens 1 end-1] {
              lappend entry [top_node $wanted $net $node]
            }
            dict lappend sections $section [concat $entry [lindex $tokens end]]
          }
        }
      }
      lappend joined "*D_NET [top_name $carrier $net] $total" "*CONN" {*}[lmap entry [dict get $sections CONN] {join $entry " "}]
      foreach section {CAP RES} {
        set count 0
        lappend joined "*$section" {*}[lmap entry [dict get $sections $section] {format "%d %s" [incr count] [join $entry]}]
      }
      lappend joined "*END" ""
    }
  }
  write_lines $target [concat $header [list ""] $joined]
  return $target
}

if {$side eq "flat"} {
  # TOP
  # Two instances of the block on the same clock ports. Every other block port has a top port of its own, named
  # after its carrier.
  set declarations [lmap clock $clocks {expr {"input $clock;"}}]
  set top_names $clocks
  set instances {}
  foreach carrier $carriers {
    set connections [lmap clock $clocks {expr {".$clock\($clock\)"}}]
    dict for {port shape} $block_ports {
      lassign $shape direction msb lsb
      if {$port in $clocks} {
        continue
      }
      set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
      lappend declarations "$direction $range${carrier}_$port;"
      lappend top_names ${carrier}_$port
      lappend connections ".$port\(${carrier}_$port\)"
    }
    lappend instances "  $design $carrier (\n    [join $connections ",\n    "]);"
  }
  write_lines $top_file [list "module corr_top ([join $top_names {, }]);" \
    {*}[lmap line $declarations {expr {"  $line"}}] {*}$instances "endmodule"]

  foreach lib_file [expr {$suffix eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty $lib_file
  }
  read_verilog $views/$design.v
  read_verilog $top_file
  link_design corr_top

  # PARASITICS
  # The timer looks the parasitics of a net up on its highest net, which for a port net of an instance is the top
  # net, so read_spef -path leaves every port net of the block without its wire. The port nets are read again as
  # nets of the top, and the clock nets of both instances are joined into the one top net that they form.
  set warnings {}
  foreach carrier $carriers {
    lappend warnings {*}[run_logged [list read_spef -path $carrier $views/${design}_$suffix.spef]]
  }
  set port_spef [top_spef $views/${design}_$suffix.spef $work/corr_ports_$suffix.spef]
  lappend warnings {*}[run_logged [list read_spef $port_spef]]

  # TOP CONSTRAINTS
  # The same file is read on both sides. Clocks, drivers and loads are the block's sign-off conditions.
  set top_lines {}
  dict for {clock values} $clock_lines {
    lappend top_lines "create_clock -name $clock -period [dict get $values period] \[get_ports $clock\]"
    foreach check {setup hold} {
      lappend top_lines "set_clock_uncertainty -$check [dict get $values $check] \[get_clocks $clock\]"
    }
  }
  lappend top_lines "set_propagated_clock \[all_clocks\]"
  dict for {port driver} $drivers {
    lassign $driver cell pin
    set targets [expr {$port in $clocks ? "\[get_ports $port\]" : [top_ports $port]}]
    lappend top_lines "set_driving_cell -lib_cell $cell -pin $pin $targets"
  }
  dict for {port value} $loads {
    lappend top_lines "set_load $value [top_ports $port]"
  }
  lappend top_lines "set_case_analysis 0 [top_ports scan_en]"
  write_lines $top_sdc $top_lines
  source $top_sdc

  # FLAT DERATES
  # Sign-off's derates of the block, from its standalone constraints, on the flat side only.
  foreach line $derate_lines {
    eval $line
  }

  # MEAN ARRIVALS
  # Sign-off's measure of the reference edge, on the flat top at this corner.
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  set offsets {}
  foreach clock $clocks {
    dict set offsets $clock [format %.1f [mean_clock_arrival $clock]]
  }

  lappend top_lines "" "# PORT BUDGETS" \
    "# Each budget of the block counts from the mean register arrival at this corner:\
      [join [lmap {clock offset} $offsets {expr {"$clock $offset ps"}}] {, }]."
  set budget_lines {}
  dict for {port limits} $budgets {
    if {$port eq "scan_en" || ![dict exists $compared $port] && ![dict exists $excluded $port]} {
      continue
    }
    dict for {limit budget} $limits {
      lassign $budget direction clock value referenced
      set offset [expr {$referenced ? [dict get $offsets $clock] : 0}]
      set delay [format %.1f [expr {$direction eq "input" ? $value + $offset : $value - $offset}]]
      lappend budget_lines "set_${direction}_delay $delay -clock $clock -$limit [top_ports $port]"
    }
  }
  # RESETS
  # The resets reach only their two-flop synchronizers, which take them at any time, so no hold check applies.
  # The timing models carry no hold arc for them either.
  lappend budget_lines "set_false_path -hold -from [top_ports rst_n fabric_rst_n]"
  lappend top_lines {*}$budget_lines
  write_lines $top_sdc $top_lines
  foreach line $budget_lines {
    eval $line
  }

  # FLAT SLACKS
  set figures [list "# flat $design.v with ${design}_$suffix.spef at [join $carriers {, }]" \
    "# offsets $offsets" {*}[lmap warning $warnings {expr {"# $warning"}}]]
  foreach port [concat [dict keys $compared] [dict keys $excluded]] {
    if {$port in $clocks} {
      continue
    }
    foreach carrier $carriers {
      lappend figures "$port $carrier [port_slack ${carrier}_$port setup] [port_slack ${carrier}_$port hold]"
    }
  }
  write_lines $flat_file.part $figures
  file rename -force $flat_file.part $flat_file
  puts "flat slacks of [llength $figures] port instances in $flat_file"
  exit
}

# MODEL SLACKS
foreach lib_file [expr {$suffix eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib_file
}
set lines {}
set failures 0

proc verdict {ok text} {
  upvar #0 lines lines failures failures
  if {$ok} {
    lappend lines "pass  $text"
  } else {
    lappend lines "FAIL  $text"
    incr failures
  }
}

set warnings [run_logged [list read_liberty $model_file]]
verdict [expr {![llength $warnings]}] "timing model [file tail $model_file] reads with no warning"
foreach warning [lrange $warnings 0 9] {
  verdict 0 "  $warning"
}
if {![file exists $top_file] || ![file exists $top_sdc] || ![file exists $flat_file]} {
  error "the flat side has not run: $top_file, $top_sdc or $flat_file is missing"
}
read_verilog $top_file
link_design corr_top
set warnings [run_logged [list source $top_sdc]]
verdict [expr {![llength $warnings]}] "top constraints [file tail $top_sdc] match the top with no warning"
foreach warning [lrange $warnings 0 9] {
  verdict 0 "  $warning"
}

set flat {}
foreach line [read_lines $flat_file] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    error "unparsed line in $flat_file: $line"
  }
  lassign $line port carrier setup hold
  dict set flat $port $carrier [dict create setup $setup hold $hold]
}

# COMPARISON
# The difference is the model's slack less the flat slack, so a positive difference is the model's optimism.
set rows {}
set worst {setup {} hold {}}
dict for {port direction} $compared {
  set checks [expr {$port in {rst_n fabric_rst_n} ? {setup} : {setup hold}}]
  foreach carrier $carriers {
    foreach check $checks {
      set model_slack [port_slack ${carrier}_$port $check]
      set flat_slack [expr {[dict exists $flat $port $carrier $check] ? [dict get $flat $port $carrier $check] : "missing"}]
      if {![string is double -strict $model_slack] || ![string is double -strict $flat_slack]} {
        verdict 0 [format "%-5s %-18s %-8s model %s, flat %s" $check $port $carrier $model_slack $flat_slack]
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      lappend rows [list $check $port $carrier $model_slack $flat_slack $difference]
      if {![llength [dict get $worst $check]] || $difference > [lindex [dict get $worst $check] end]} {
        dict set worst $check [list $port $carrier $difference]
      }
    }
  }
}
dict for {port reason} $excluded {
  if {$port in $clocks} {
    continue
  }
  foreach carrier $carriers {
    set found {}
    foreach check {setup hold} {
      lappend found [port_slack ${carrier}_$port $check]
      lappend found [expr {[dict exists $flat $port $carrier $check] ? [dict get $flat $port $carrier $check] : "missing"}]
    }
    verdict [expr {$found eq {none none none none}}] \
      [format "%-5s %-18s %-8s %s: model and flat without a path (%s)" none $port $carrier $reason [join $found /]]
  }
}
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row check port carrier model_slack flat_slack difference
  verdict [expr {$difference <= $bar}] [format "%-5s %-18s %-8s model %+8.1f  flat %+8.1f  difference %+6.1f" \
    $check $port $carrier $model_slack $flat_slack $difference]
}

set summary [list "model [file normalize $model_file]" \
  "flat $views/$design.v with ${design}_$suffix.spef at [join $carriers {, }] and its port nets as top nets, sign-off derates" \
  "corner $suffix, bar $bar ps, [dict size $compared] ports compared at [llength $carriers] instances,\
    [expr {[dict size $excluded] - [llength $clocks]}] without a path"]
foreach check {setup hold} {
  if {[llength [dict get $worst $check]]} {
    lassign [dict get $worst $check] port carrier difference
    lappend summary [format "worst %s difference %+.1f ps at %s (%s)" $check $difference $port $carrier]
  } else {
    lappend summary "worst $check difference: none measured"
    incr failures
  }
}
set channel [open $work/${report_name}_$suffix.rpt w]
puts $channel [join $summary \n]
puts $channel [join $lines \n]
puts $channel [expr {$failures ? "VIEWS CORRELATE FAIL" : "VIEWS CORRELATE PASS"}]
close $channel
puts [join $summary \n]
puts "[expr {[llength $lines] - $failures}] lines pass, $failures fail: $work/${report_name}_$suffix.rpt"
