# Build and check targets of the yawl_srsce block. Build output goes to build/.

SIGNOFF_CONFIG = signoff/yawl_srsce.toml
JOBS ?= 4
PLACED_DB = build/flow/results/asap7/yawl_srsce/base/3_place.odb

.PHONY: cell-targets picture all cases model-test unit test bench-signoff mutants synth floorplan place cts grt route final early floorplan-check ci signoff clean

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

ci:
	sh .ci/run

# FULL SIGN-OFF
# From a clean checkout: the flow to the GDS, the project's own checks on the routed database (a miss becomes a row
# in signoff/pending), then every sign-off check in both modes. RECORD=--record renews runs/signoff.csv.
signoff:
	$(MAKE) final JOBS=$(JOBS)
	JOBS=$(JOBS) sh scripts/own_checks.sh
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(RECORD)

clean:
	rm -rf build/flow build/signoff

# LAYOUT PICTURE
picture: $(PLACED_DB)
	openroad -python -exit scripts/layout_picture.py $(PLACED_DB) runs/place.png
