# barbuda-fhr build and check entry points

SHELL       := /bin/bash
SIGNOFF     ?= signoff
PYTHON      ?= python3
THREADS     ?= 8

TOP_CONFIG  := signoff/barbuda_fhr.toml
LANE_CONFIG := signoff/fhr_lane.toml

.PHONY: all ci check-lock bench mutants model model-check early sim-models signoff clean

all: ci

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

include flow/flow.mk
