source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power-grid analysis
# (PSM-0021), so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock nets are routed on the upper layers; the platform estimates them at 51 ohm/um, which inflates the tree's
# estimated insertion delay before routing. With the routed tree of run e, estimates at M7's resistance and
# capacitance came within 9 ps (mean over 14,264 core registers, 4 ps standard deviation) of the arrivals from its
# extracted parasitics at the slow corner; at M5 they were 48 ps late and overstated the wire-built branches
# against the buffer-built ones.
set_wire_rc -clock -layer M7
