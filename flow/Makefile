FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(CURDIR)/..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line. DFFHQx4
# has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')
RESULTS = $(WORK_HOME)/results/asap7/yawl_srsce/base
REPORTS = $(WORK_HOME)/reports/asap7/yawl_srsce/base

.PHONY: synth floorplan place check-place report-place cts report-cts grt route eco final check-final views views-check \
        views-abstract-check views-correlate bumps clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through detailed placement, then the placed database is held to its constraints and grid. The check and the
# report are skipped only when the check's report is newer than the placed database and says PASS.
place:
	$(ORFS) place
	{ test $(REPORTS)/3_check.rpt -nt $(RESULTS)/3_place.odb && grep -q '^PLACE CHECK PASS' $(REPORTS)/3_check.rpt; } || \
	  $(MAKE) -j 2 check-place report-place

check-place:
	rm -f $(REPORTS)/3_check.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_check.tcl RUN_LOG_NAME_STEM=3_check
	grep -q '^PLACE CHECK PASS' $(REPORTS)/3_check.rpt

report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  MULTIPLIER_REGISTERS='*u_lane*u_multiplier*p_*'

# Clock tree, routing and the final database with its GDS. Each stage starts from the saved database of the one
# before it, and each target first brings the stage before it up to date through this file, so that a build from
# an empty folder takes the same steps (placement check, hold mending, tree report) as a stage-by-stage one.
# The hold endpoints that the tree stage's repair leaves are mended once, on the saved tree (scripts/hold_mend.tcl).
# Runs repeat exactly only at a fixed thread count: the tree and the mending are pinned at the counts of run g.
CTS_CORES ?= 6
MEND_CORES ?= 4

cts: place
	$(ORFS) NUM_CORES=$(CTS_CORES) cts
	test $(RESULTS)/4_2_hold_mend.done -nt $(RESULTS)/4_1_cts.odb || { \
	  $(ORFS) NUM_CORES=$(MEND_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/hold_mend.tcl RUN_LOG_NAME_STEM=4_2_hold_mend && \
	  touch $(RESULTS)/4_2_hold_mend.done; }
	test $(REPORTS)/4_clock_tt.rpt -nt $(RESULTS)/4_2_hold_mend.done || $(MAKE) report-cts

report-cts:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cts_clock_report.tcl RUN_LOG_NAME_STEM=4_clock_tt

grt: cts
	$(ORFS) grt

# The routed database is kept as detailed routing and fill left it (5_route_routed.odb). The ECO reads that copy and
# writes 5_route.odb, which the final stage reads; it runs again only when the routed copy is newer than its mark.
# Detailed routing peaked at 46 GB of the machine's 48 at 14 threads in run f; its thread count is pinned apart.
ROUTE_CORES ?= 12

route: grt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(ROUTE_CORES) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)') route
	test $(RESULTS)/5_route_routed.odb -nt $(RESULTS)/5_3_fillcell.odb || \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route_routed.odb

# ECO = 1 (the default) runs the threshold-voltage swap stage (scripts/eco_swap.tcl) between routing and the final
# stage: it mends the slew that the estimate before routing missed without moving a cell or a wire. ECO = reroute runs
# the older stage that adds buffers and routes the touched nets again (scripts/eco.tcl; its router took the whole die
# again on run f, runs/eco_f.rst). ECO = 0 runs none, and the final stage reads the routed database.
ECO ?= 1
ECO_SCRIPT = $(if $(filter reroute,$(ECO)),eco.tcl,eco_swap.tcl)

# The stage runs again when the routed database is newer than its mark or its script's content has changed (the
# mark holds the script's checksum).
eco: route
	{ test $(RESULTS)/5_4_eco.done -nt $(RESULTS)/5_route_routed.odb && \
	  sha256sum < scripts/$(ECO_SCRIPT) | cmp -s - $(RESULTS)/5_4_eco.done; } || { \
	  rm -f $(RESULTS)/5_4_eco.done && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco && \
	  sha256sum < scripts/$(ECO_SCRIPT) > $(RESULTS)/5_4_eco.done; }

final: $(if $(filter 0,$(ECO)),route,eco)
	$(ORFS) finish

# Clock and utilization targets of the routed database, one corner a session. The limits can be overridden
# (PORT_SPREAD_PS, INSERTION_MAX_PS, UTILIZATION_MAX) for the run that must fail.
CHECK_CORNERS ?= slow fast

check-final:
	for corner in $(CHECK_CORNERS); do \
	  rm -f $(REPORTS)/6_check_$$corner.rpt; \
	  CHECK_CORNER=$$corner $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_check.tcl \
	    RUN_LOG_NAME_STEM=6_check_$$corner || exit 1; \
	  grep -q '^FINAL CHECK' $(REPORTS)/6_check_$$corner.rpt || exit 1; \
	done

# HAND-OFF VIEWS
# From a routed results folder (VIEWS_RESULTS) into VIEWS_DIR: abstract, netlists, GDS and SPEF in one session, then a
# session for each timing model and each mode's constraints at each corner. The modes are read from the sign-off
# configuration, so the views take the same constraint files.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_ORFS = $(ORFS) WORK_HOME=$(VIEWS_DIR)/flow
VIEWS_ENV = VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_SDC_func='$(call mode_sdc,func)' VIEWS_SDC_shift='$(call mode_sdc,shift)'
mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' \
  $(PROJECT_DIR)/signoff/yawl_srsce.toml $(1))

views: views-layout
	$(MAKE) -j 3 $(foreach corner,slow fast,views-model-$(corner) views-sdc-func-$(corner) views-sdc-shift-$(corner))

views-layout:
	test -f $(VIEWS_RESULTS)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

views-model-%:
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_TASK=model VIEWS_MODE=func \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_model_$*

views-sdc-func-%:
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_TASK=sdc VIEWS_MODE=func \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_sdc_func_$*

views-sdc-shift-%:
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_TASK=sdc VIEWS_MODE=shift \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_sdc_shift_$*

# The views load in OpenROAD, and each mode's constraints match the netlist with no warning. VIEWS_SDC_FILES and
# VIEWS_CHECK_NAME name other constraint files and another report, for the run that must fail.
VIEWS_SDC_FILES ?= $(wildcard $(VIEWS_DIR)/yawl_srsce_*_*.sdc)
VIEWS_CHECK_NAME ?= views_check

views-check:
	rm -f $(VIEWS_DIR)/$(VIEWS_CHECK_NAME).rpt
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC_FILES='$(VIEWS_SDC_FILES)' VIEWS_CHECK_REPORT=$(VIEWS_DIR)/$(VIEWS_CHECK_NAME).rpt \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl RUN_LOG_NAME_STEM=$(VIEWS_CHECK_NAME)
	grep -q '^VIEWS CHECK PASS' $(VIEWS_DIR)/$(VIEWS_CHECK_NAME).rpt

# The timing models against flat timing of the same paths, at a top with two instances of the block on the same clock
# ports. The flat session of a corner writes the top, its constraints and its slacks into CORR_DIR, and the model
# session compares them with the model's and fails when the model is optimistic by more than CORR_BAR_PS (derived in
# doc/integration.rst). CORR_MODEL and CORR_NAME name another model and report, for the run that must fail. The check
# runs in OpenSTA, because OpenROAD's hierarchical link is not complete and took no parasitics for the port nets.
CORR_DIR ?= $(VIEWS_DIR)/correlate
CORR_NAME ?= views_correlate
CORR_MODEL ?=
CORR_BAR_PS ?= 6
CORR_ENV = VIEWS_DIR=$(VIEWS_DIR) CORR_DIR=$(CORR_DIR) CORR_NAME=$(CORR_NAME) CORR_MODEL=$(CORR_MODEL) \
  CORR_BAR_PS=$(CORR_BAR_PS)
corr_suffix = $(if $(filter slow,$(1)),SS,FF)

views-correlate:
	$(MAKE) -j 2 views-correlate-flat-slow views-correlate-flat-fast
	$(MAKE) -k -j 2 views-correlate-model-slow views-correlate-model-fast

views-correlate-flat-%:
	rm -f $(CORR_DIR)/corr_flat_$(call corr_suffix,$*).txt
	$(CORR_ENV) VIEWS_CORNER=$* CORR_SIDE=flat \
	  $(VIEWS_ORFS) OPENROAD_EXE=$(shell command -v sta) run RUN_SCRIPT=$(CURDIR)/scripts/views_correlate.tcl RUN_LOG_NAME_STEM=views_correlate_flat_$*
	test -s $(CORR_DIR)/corr_flat_$(call corr_suffix,$*).txt

views-correlate-model-%:
	rm -f $(CORR_DIR)/$(CORR_NAME)_$(call corr_suffix,$*).rpt
	$(CORR_ENV) VIEWS_CORNER=$* CORR_SIDE=model \
	  $(VIEWS_ORFS) OPENROAD_EXE=$(shell command -v sta) run RUN_SCRIPT=$(CURDIR)/scripts/views_correlate.tcl RUN_LOG_NAME_STEM=$(CORR_NAME)_$*
	grep -q '^VIEWS CORRELATE PASS' $(CORR_DIR)/$(CORR_NAME)_$(call corr_suffix,$*).rpt

# The abstract against the GDS: the outline, every pin's layer, shape and position, and obstructions over the whole
# outline on every routing layer that the GDS uses. VIEWS_LEF and VIEWS_ABSTRACT_NAME name another abstract and
# report, for the run that must fail.
VIEWS_LEF ?= $(VIEWS_DIR)/yawl_srsce.lef
VIEWS_ABSTRACT_NAME ?= abstract_check
PYTHON_EXE ?= python3

views-abstract-check:
	rm -f $(VIEWS_DIR)/$(VIEWS_ABSTRACT_NAME).rpt
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_abstract_check.py $(VIEWS_LEF) $(VIEWS_DIR)/yawl_srsce.gds \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --report $(VIEWS_DIR)/$(VIEWS_ABSTRACT_NAME).rpt
	grep -q '^ABSTRACT CHECK PASS' $(VIEWS_DIR)/$(VIEWS_ABSTRACT_NAME).rpt

# Supply feed points for sign-off's IR-drop check, from the grid of the floorplan.
bumps:
	BUMP_DB=$(RESULTS)/2_floorplan.odb BUMP_TOML=$(PROJECT_DIR)/signoff/yawl_srsce.bumps.toml \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/bump_sources.tcl

clean:
	rm -rf $(WORK_HOME)/results/asap7/yawl_srsce $(WORK_HOME)/logs/asap7/yawl_srsce \
	       $(WORK_HOME)/reports/asap7/yawl_srsce $(WORK_HOME)/objects/asap7/yawl_srsce
