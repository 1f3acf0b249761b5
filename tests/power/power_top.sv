`timescale 1ns/1ps

// The bench runs unchanged beneath this top; the simulation loop in activity_main.cpp writes the SAIF
// of the window given by +saif_start_ns and +saif_end_ns.
module power_top;

  yawl_srsce_tb tb ();

endmodule
