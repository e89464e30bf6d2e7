# barbuda-fhr build and check entry points

SHELL       := /bin/bash
SIGNOFF     ?= signoff
PYTHON      ?= python3
THREADS     ?= 8

TOP_CONFIG  := signoff/barbuda_fhr.toml
LANE_CONFIG := signoff/fhr_lane.toml

.PHONY: all ci ci-function ci-flow bench mutants unit model model-check sim-models

all: ci

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(MAKE) -j1 model-check
	$(MAKE) -j1 unit
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,mutants

# The flow steps share their build folders, so they run one after another.
ci-flow:
	$(MAKE) -j1 lane-place
	$(MAKE) -j1 lane-check-miss
	$(MAKE) -j1 lane-early
	$(MAKE) -j1 top-early

# FUNCTION
sim-models:
	scripts/sim_models.sh build/sim/models.sv

bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,mutants

model:
	scripts/run_models.sh

model-check:
	$(PYTHON) model/fhr_model.py --check

unit:
	scripts/run_unit.sh

include flow/flow.mk

# EARLY SIGN-OFF
# The partition is judged on its placed database, the top on its synthesized netlist.
lane-early: lane-place
	$(SIGNOFF) run $(LANE_CONFIG) --early $(LANE_RESULTS)/3_place.odb

top-early: top-synth
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_RESULTS)/1_2_yosys.v
