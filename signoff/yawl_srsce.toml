include = ["signoff/yawl_srsce.limits.toml", "signoff/yawl_srsce.bumps.toml"]
design = "design.json"
related_clocks = [["clk", "fabric_clk"]]

[files]
synth = "build/flow/results/asap7/yawl_srsce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/yawl_srsce/base/6_final.odb"
gds = "build/flow/results/asap7/yawl_srsce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan.sdc", "constraints/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched into chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that crosses from the fabric clock into the core clock does so through a lockup latch"

# Scan ports in both modes, and the functional ports while the tester shifts, take the budgets
# that the scan and shift constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "st6_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
reason = "each reset pin reaches only its own two-stage synchronizer, which synchronizes assertion and release"

# Full load: two symbols back to back, from the first SRS beat offered to the last weight accepted.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb", "st6_tkeep"]
reason = "registers are 32-bit words at word addresses and take whole-word writes, and section type 6 beats are always full, as the interface specification states"

# Hand-off views, rebuilt by make views from the routed database
[[rebuilt]]
committed = "views/yawl_srsce.lef"
built = "build/views/yawl_srsce.lef"

[[rebuilt]]
committed = "views/yawl_srsce_SS.lib"
built = "build/views/yawl_srsce_SS.lib"

[[rebuilt]]
committed = "views/yawl_srsce_FF.lib"
built = "build/views/yawl_srsce_FF.lib"

# Die of release 1.2, from its synthesis at 53% starting utilization (doc/plan.rst, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 47074
