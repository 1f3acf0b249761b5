FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = yawl_srsce
export DESIGN_NICKNAME = yawl_srsce
export PLATFORM = asap7

# SOURCES
# Expanded once: the flow reads the variable many times a stage.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export SDC_FILE = $(FLOW_DIR)/yawl_srsce.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The stock speed script left the multiplier slices as ripple chains (-368 ps after global placement), and the
# stock area script maps every cone for least delay (120,459 cells). Our script maps against a target of 600 ps,
# which leaves the period less clock-to-output, setup, uncertainty, derate and wire: 104,475 cells, and +10.8 ps
# after global placement against -0.3 ps.
export ABC_AREA = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export ABC_TARGET_PS = 600
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
# The sine, twiddle, rotation and reciprocal tables are ROMs that become logic. The largest
# holds 8,960 bits, over the stock limit for an inferred memory.
export SYNTH_MEMORY_MAX_BITS = 16384
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl
# Units instantiated by the top keep their own level in the netlist, so that cells can be
# counted per unit. The wrappers at the top (clock gate, reset synchronizer) are flattened.
TOP_FILE = $(filter %/yawl_srsce.v,$(VERILOG_FILES))
export SYNTH_UNITS ?= $(sort $(filter-out srsce_clock_gate srsce_reset_sync, \
  $(shell sed -n 's/^[ \t]*\(srsce_[a-z0-9_]*\)[ \t].*/\1/p' $(TOP_FILE))))

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# FLOORPLAN
# Synthesis buffers are removed at the floorplan instead of the stock pre-placement repair, which
# stalled on one solver endpoint (900 passes at -380 ps) on the first full netlist. Placement repairs
# and buffers with real wire lengths.
export REMOVE_ABC_BUFFERS = 1
# Core from the synthesis of the release 1.2 RTL (12,542 um2 of cells and 11,411 um2 of macros at
# 53 percent): 252.072 x 179.28 um, 1.41 to 1. The height is a multiple of 2.16 um so that banks
# flush with the north edge sit on the M4 pitch and the row grid, and the width a multiple of the
# 0.054 um site. The die adds 2.16 um on every side.
export DIE_AREA = 0 0 256.392 183.6
export CORE_AREA = 2.16 2.16 254.232 181.44
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pin_place.tcl
export PIN_SPACING = -min_distance 0.192 -corner_avoidance 4.0
export PLACE_PINS_ARGS = $(PIN_SPACING)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_place.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
# The reset synchronizers stay off the scan chains.
export SCAN_EXCLUDE ?= $(shell sed -n 's/^[ \t]*srsce_reset_sync[ \t]\+\(u_[A-Za-z0-9_]*\).*/\1/p' $(TOP_FILE))

# PLACEMENT
# The stock metric reports take minutes a stage at this size and repeat what
# scripts/place_report.tcl gives.
export SKIP_REPORT_METRICS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_insert.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/pre_legalize.tcl

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to a margin of each path class's own, because the wire estimates before routing miss sign-off by
# different amounts by class. On run o, routed and read per corner, the flow's hold equalled sign-off's near the
# margin on every class; on the placement estimate it was optimistic by up to 15 ps at SRAM and input ports near the
# margin, and by under 10 ps on register paths. The resizer repairs every class to HOLD_SLACK_MARGIN after the tree
# and after global routing, which is what global routing's estimate needs on shift paths inside one leaf (4.9 ps, plus
# 3), and a larger common margin there would buffer shift paths that need none. Hold mending then takes each class to
# its own margin on the tree's estimate: the worst optimism within 10 ps of the former 20 ps margin, plus 3 ps, and
# never below HOLD_SLACK_MARGIN. Gate enables and output ports never came near it and keep 20 ps. The crossings and
# scan inputs carry their own margin in the flow's constraints.
# The input ports' hold is worst at SS, where the capture clock's insertion delay is largest: on run p's tree the
# estimate there was 39.9 ps optimistic near the margin against sign-off (15.2 ps at FF on run o), so they take
# 39.9 + 3 ps at the slow corner. At FF, on run p2 (run p's placement, the tree stage run again with 43 ps at SS; runs/run_p.rst),
# the estimate was 25.1 ps optimistic near the margin at the input ports and sign-off missed hold by 3.2 ps at five
# section type 6 inputs, so they take 25.1 + 3 ps, rounded up, at the fast corner.
export HOLD_SLACK_MARGIN = 8
export HOLD_CLASS_MARGINS = shift_leaf 9 shift_gate 13 shift_gates 9 leaf 8 gate 11 gates 11 sram_input 19 \
  sram_output 8 input 29 input@slow 43 scan_input 8 crossing 8 lockup 8 enable 20 output 20
# Slews over the Liberty limit (0.337 ns against 0.32) were left after global-route repair in run e.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# CLOCK TREE
# The root gate and wake register are fixed at the clock pin first. Port budgets follow the tree, so the
# constraints are read again after it, the fabric tree is balanced and the SRAM clocks are moved, and timing repair
# runs from the hook. Wide buffers keep the insertion delay, and with it the derated part of every path, short.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder's dummy loads (inverters with no output, 130 on one gate's tree in run e) were sized up by timing
# repair and left where they stood, up to 75 um from the registers of their leaf net, so that the section type 6
# write registers saw a 92 ps edge at TT. The tree is built without them. CTS_ARGS replaces the stock arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export PROJECT_SDC = $(FLOW_DIR)/yawl_srsce.sdc

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl
