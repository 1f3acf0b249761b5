# ROOT GATE AND WAKE REGISTER
# The root gate of clk goes on the row nearest the clock pin, and the wake register beside it, so that the tree
# starts at the gate and the wake path into its enable stays short. Both are fixed before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# CLOCK GATE DRIVE
# The wrapper instantiates the smallest gate. At the root it drove its first buffers with a 177 ps edge, and an SRAM's
# own gate took 208 ps into the macro's clock pin, so every gate is upsized before the tree is built: the root to
# x5 and the others to x4, in LVT like the tree's buffers.
set db [ord::get_db]
set root_master [$db findMaster ICGx5_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match *u_root_gate* [$inst getName]]} {
      $inst swapMaster $root_master
    } else {
      $inst swapMaster $gate_master
    }
    incr upsized
  }
}
puts "clock gates upsized: $upsized"

set root_gate [find_instance *u_root_gate*]
set wake [find_instance *u_power*wake_q*]

# The second row keeps the gate clear of the pin's own keep-out at the core edge.
set row_y [expr {[$core yMin] + $row_height}]
set gate_x [expr {($pin_x / $site_width) * $site_width}]
set wake_x [expr {$gate_x + [[$root_gate getMaster] getWidth] + 2 * $site_width}]

foreach {inst x} [list $root_gate $gate_x $wake $wake_x] {
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [list $root_gate $wake] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %s at %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}
