source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power-grid analysis
# (PSM-0021), so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock nets are routed on the upper layers; the platform estimates them at M2-M3 resistance (51 ohm/um), which
# inflates the tree's estimated insertion delay before routing. M5 is the layer the clock router prefers.
set_wire_rc -clock -layer M5
