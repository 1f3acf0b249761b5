# GLOBAL ROUTE CAPACITY
# Run e left 3,571 violations after two detailed-routing passes (31,892 after the first), 1,275 of the 1,490
# end-of-line keep-outs and most shorts on M2, where every cell pin is reached. Global routing used 18.9% of the
# resources, so M2 and M3 give the global router less of their capacity than the platform's 0.25, and the
# segments that M2 then cannot take go to the upper layers, away from the pins. Set here, before global routing,
# so that placement keeps the platform's values.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# The constraints are read again, as committed, so that the repair after global routing times what sign-off times.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# LONG WIRES
# In run m the scan_out[2] net ran 205 um from its repeater to the pin and reached 406 ps of slew at SS after routing
# (limit 320 ps), where the estimate had kept it inside the repair's 15% margin, and no threshold-voltage swap of its
# driver could mend it. A wire longer than max_wire_length gets repeaters before global routing, so that no net
# depends on the estimate of a long wire.
set max_wire_length 100

# WIDE NETS
# In run m one decode net (u_st6/write_banks[7] through a BUFx10 to 126 AO21/AO32 inputs of the bank-7 write data)
# read 184 ps of slew at its worst input on the placement estimate, inside the repair's margin, and 328.7 ps at FF after
# routing (limit 320 ps), where its input pins carry about a third more capacitance than at SS; 30 inputs were over.
# The estimate of a wire tree that wide is not to be trusted, so before global routing no net keeps more than 64
# loads: each of run m's 39 such nets is split into buffered groups of half its extent or less.
set max_fanout 64
set_max_fanout $max_fanout [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
