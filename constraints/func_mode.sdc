# FUNCTIONAL MODE
# In operation the tester is absent and scan_en is tied low at the SoC's test controller, so the functional mode holds
# it at 0. Its switching between shift and capture happens only on the tester, with dead cycles around it, and is not
# timed at speed. The flow's own constraints leave it free so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]

# SCAN LOCKUP LATCHES
# Three chains cross from the fabric flops into the core flops through a lockup latch, which serves only the shift.
# The latch opens on the falling edge of fabric_clk, which at the functional ratio is a rising edge of clk, so its
# hold check into the next flop's SI pin compares the two sides of one edge. With scan_en at 0 no SI pin is selected,
# so that check has no function in this mode; the path keeps its setup check. In the shift mode both clocks have one
# period and phase, and the latch opens half a period away from the capturing edge, where hold is timed as usual.
set_false_path -hold -through [get_pins scan_lockup_*/Q]
