# Functional constraints with scan_en left free, so that shift paths also get hold repair in the flow.
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/scan.sdc
# scan_en is held by case analysis in both sign-off modes (0 in func, 1 in shift) and changes only between shift
# and capture, with the tester's dead cycles around it, so it has no at-speed setup path. It stays free here for
# hold repair of the shift paths; its setup check would only time a 14,600-pin net at the functional period.
set_false_path -setup -from [get_ports scan_en]

# The lockup latches of the scan chains exist once scan is stitched. Each opens on the falling edge of fabric_clk,
# which at the functional ratio is a rising edge of clk, so its hold check into the next flop's SI pin compares the
# two sides of one edge and cannot be repaired. That check has no function with scan_en at 0, and in shift both
# clocks share one period and phase, so the latch opens half a period from the capturing edge (constraints/
# func_mode.sdc holds the same exception for sign-off).
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  # hold only: the path keeps its setup check
  set_false_path -hold -through $lockup_outputs
}
