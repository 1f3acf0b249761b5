# Build and check targets of the yawl_srsce block. Build output goes to build/.

SIGNOFF_CONFIG = signoff/yawl_srsce.toml
JOBS ?= 4
PLACED_DB = build/flow/results/asap7/yawl_srsce/base/3_place.odb

.PHONY: cell-targets picture stage-times all cases model-test unit test bench-signoff mutants synth floorplan place cts grt route final early floorplan-check check-faults views views-check views-update ci signoff release own-checks signoff-views-run clean

all: test

# MODEL AND VECTORS
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model

# UNIT BENCHES
unit:
	sh tests/unit/front/run.sh
	sh tests/unit/weights/run.sh
	sh tests/unit/st6/run.sh
	sh tests/unit/control/run.sh
	sh tests/fourstate/run.sh

# TOP-LEVEL BENCH, MUTANTS AND COVERAGE (the README's test command)
test:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# FLOW
synth floorplan:
	$(MAKE) -C flow $@ NUM_CORES=$(JOBS)

place:
	$(MAKE) -C flow place NUM_CORES=$(JOBS)

cts grt route eco final:
	$(MAKE) -C flow $@ NUM_CORES=$(JOBS)

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DB) --out build/signoff/early

floorplan-check:
	openroad -exit -no_init scripts/check_floorplan.tcl

# SLVT share and flops behind clock gates; the second call must fail, because its limits are out of reach
cell-targets: $(PLACED_DB)
	openroad -python -exit scripts/cell_targets.py $(PLACED_DB)
	! openroad -python -exit scripts/cell_targets.py $(PLACED_DB) --slvt-max 1 --gated-min 100 > /dev/null 2>&1

# The placement and floorplan checks must fail on broken copies of the placed database and the constraints
check-faults: $(PLACED_DB)
	JOBS=$(JOBS) bash scripts/test_place_check.sh
	bash scripts/test_check_floorplan.sh

# HAND-OFF VIEWS
# Abstract, timing models, netlists, GDS, SPEF and constraints of the routed database in VIEWS_RESULTS, written to
# VIEWS_OUT. The check's second call must fail, because its constraints name a pin that the netlist lacks. The timing
# models are then held to flat timing at a top with two instances, and that check must fail on a copy of the SS model
# with the setup constraints of wgt_ready made 100 ps smaller (in run o the model was 24.8 ps pessimistic there, so
# 30 ps left it only 5.2 ps optimistic, inside the bar, and that copy passed). Last, the abstract is compared with the GDS, and the
# comparison must fail on a copy with scan_out[0] moved by 0.096 um.
# views-update copies the abstract and the timing models into views/ for commit.
VIEWS_RESULTS ?= build/flow/results/asap7/yawl_srsce/base
VIEWS_OUT ?= build/views
VIEWS_COMMITTED = yawl_srsce.lef yawl_srsce_SS.lib yawl_srsce_FF.lib

views:
	$(MAKE) -C flow views VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_OUT)) NUM_CORES=$(JOBS)

views-check:
	$(MAKE) -C flow views-check VIEWS_DIR=$(abspath $(VIEWS_OUT)) NUM_CORES=$(JOBS)
	! $(MAKE) -C flow views-check VIEWS_DIR=$(abspath $(VIEWS_OUT)) NUM_CORES=$(JOBS) VIEWS_CHECK_NAME=views_check_bad \
	  VIEWS_SDC_FILES=$(abspath tests/cases/views_unmatched_pin.sdc) > /dev/null 2>&1
	grep -q '^FAIL  views_unmatched_pin.sdc' $(VIEWS_OUT)/views_check_bad.rpt
	$(MAKE) -C flow views-correlate VIEWS_DIR=$(abspath $(VIEWS_OUT)) NUM_CORES=$(JOBS)
	perl -0pe 's/(pin\("wgt_ready"\).*?setup_rising;.*?values\(")([-0-9.]+)(.*?values\(")([-0-9.]+)/$$1.($$2-100).$$3.($$4-100)/se' \
	  $(VIEWS_OUT)/yawl_srsce_SS.lib > $(VIEWS_OUT)/correlate/yawl_srsce_SS_optimistic.lib
	! cmp -s $(VIEWS_OUT)/yawl_srsce_SS.lib $(VIEWS_OUT)/correlate/yawl_srsce_SS_optimistic.lib
	! $(MAKE) -C flow views-correlate-model-slow VIEWS_DIR=$(abspath $(VIEWS_OUT)) NUM_CORES=$(JOBS) \
	  CORR_NAME=views_correlate_bad CORR_MODEL=$(abspath $(VIEWS_OUT))/correlate/yawl_srsce_SS_optimistic.lib > /dev/null 2>&1
	grep -q '^FAIL  setup wgt_ready ' $(VIEWS_OUT)/correlate/views_correlate_bad_SS.rpt
	$(MAKE) -C flow views-abstract-check VIEWS_DIR=$(abspath $(VIEWS_OUT))
	awk '/^  PIN scan_out\[0\]$$/ { pin = 1 } pin && /^ *RECT/ { $$2 += 0.096; $$4 += 0.096; pin = 0 } 1' \
	  $(VIEWS_OUT)/yawl_srsce.lef > $(VIEWS_OUT)/yawl_srsce_moved_pin.lef
	! cmp -s $(VIEWS_OUT)/yawl_srsce.lef $(VIEWS_OUT)/yawl_srsce_moved_pin.lef
	! $(MAKE) -C flow views-abstract-check VIEWS_DIR=$(abspath $(VIEWS_OUT)) VIEWS_ABSTRACT_NAME=abstract_check_bad \
	  VIEWS_LEF=$(abspath $(VIEWS_OUT))/yawl_srsce_moved_pin.lef > /dev/null 2>&1
	grep -q '^FAIL  pin scan_out\[0\]' $(VIEWS_OUT)/abstract_check_bad.rpt

views-update:
	for view in $(VIEWS_COMMITTED); do cp $(VIEWS_OUT)/$$view views/$$view || exit 1; done

ci:
	bash .ci/run

# FULL SIGN-OFF
# From a clean checkout: the flow to the GDS, then two lanes side by side: the project's own checks on the routed
# database (a miss becomes a row in tb/pending and fails the target), and the hand-off views with their check,
# which sign-off compares with the committed ones, followed by every sign-off check in both modes.
# RECORD=--record renews runs/signoff.csv. make release does the same with sign-off's release bars, where nothing may
# be open. SIGNOFF_JOBS sets the sign-off run's cores (default JOBS).
SIGNOFF_JOBS ?= $(JOBS)
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) final JOBS=$(JOBS)
	$(MAKE) -j 2 own-checks signoff-views-run JOBS=$(JOBS)

release:
	$(MAKE) signoff JOBS=$(JOBS) SIGNOFF_ARGS=--release

own-checks:
	JOBS=$(JOBS) sh scripts/own_checks.sh

signoff-views-run:
	$(MAKE) views JOBS=$(JOBS)
	$(MAKE) views-check JOBS=$(JOBS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) $(SIGNOFF_ARGS)

clean:
	rm -rf build/flow build/signoff

# LAYOUT PICTURE
picture: $(PLACED_DB)
	openroad -python -exit scripts/layout_picture.py $(PLACED_DB) runs/place.png

# Time and peak memory of each flow and views step of the build, from their logs.
stage-times:
	python3 scripts/stage_times.py build/flow/logs/asap7/yawl_srsce/base build/views/flow/logs/asap7/yawl_srsce/base
