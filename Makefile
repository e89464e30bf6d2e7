# barbuda-fhr build and check entry points

SHELL       := /bin/bash
SIGNOFF     ?= signoff
PYTHON      ?= python3
THREADS     ?= 12
SIDE_THREADS ?= 3

TOP_CONFIG  := signoff/barbuda_fhr.toml
LANE_CONFIG := signoff/fhr_lane.toml

.PHONY: all ci ci-function ci-flow bench mutants formal unit sweep model model-check sim-models signoff

all: ci

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(MAKE) -j1 model-check
	$(MAKE) -j1 unit
	$(MAKE) -j1 sweep
	$(MAKE) -j1 own-timing-selftest
	$(MAKE) -j1 own-layout-selftest
	$(MAKE) -j1 static-selftest
	$(MAKE) -j1 rate-margin-selftest
	$(MAKE) -j1 reset-sweep-selftest
	$(MAKE) -j1 reset-sweep-clear-selftest
	$(MAKE) -j1 handoff-check-selftest
	$(MAKE) -j1 reset-sweep
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run $(LANE_CONFIG) --only lock,design,coverage

# The flow steps share their build folders, so they run one after another.
ci-flow:
	$(MAKE) -j1 lane-place
	$(MAKE) -j1 lane-check-miss
	$(MAKE) -j1 lane-early
	$(MAKE) -j1 top-early LANE_ABSTRACT_STAGE=place

# FUNCTION
sim-models:
	scripts/sim_models.sh build/sim/models.sv

bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,mutants

# Proofs for the mutants that change no output, each with its bad case
formal:
	$(MAKE) -C tests/formal OUT=$(CURDIR)/build/formal

# One run of a bench outside signoff, e.g. make bench-run TEST=long
.PHONY: bench-run
BENCH ?= barbuda_fhr_tb
TEST  ?= workload
BENCH_ARGS ?=
RUN_DIR := build/bench-run/$(BENCH)

bench-run:
	scripts/sim_models.sh $(RUN_DIR)/models.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(BENCH) --Mdir $(RUN_DIR) -o bench $(RUN_DIR)/models.sv \
	  rtl/fhr_lane_pkg.sv $(filter-out rtl/fhr_lane_pkg.sv,$(wildcard rtl/*.sv)) \
	  tb/fhr_tb_pkg.sv $(filter-out tb/fhr_tb_pkg.sv tb/barbuda_fhr%,$(wildcard tb/*.sv)) tb/$(BENCH).sv \
	  > $(RUN_DIR).build.log 2>&1
	$(RUN_DIR)/bench +test=$(TEST) $(BENCH_ARGS) | tee $(RUN_DIR).$(TEST).log
	grep -q "^BENCH PASS" $(RUN_DIR).$(TEST).log
	! grep -q "^MISS  clear_edge" $(RUN_DIR).$(TEST).log

# The skew run over 20 marker intervals and three seeds, the slip run over three intervals and three
# seeds, the long-frame run, the short-frame runs, the section burst and the marker-hole runs
sweep:
	scripts/bench_sweep.sh

# STATIC CROSSINGS AND RATE ADAPTER
# The sign-off runs print a static value that changes under a running consumer; these two runs
# fail on it. The rate adapter's fill margin is measured at its corners.
.PHONY: own-static own-rate-margin static-selftest rate-margin-selftest marker-lock-selftest
own-static:
	status=0; \
	for test in resets grid; do \
	  $(MAKE) --no-print-directory bench-run RUN_DIR=build/own-static TEST=$$test BENCH_ARGS=+static || status=1; \
	done; \
	exit $$status

own-rate-margin:
	scripts/rate_margin.sh

# The adapter with the former insert threshold and without its idle raise, on a patched copy of
# the RTL. Two short corners must each miss on the idle reads, and the script must fail.
RATE_MARGIN_SELFTEST ?= build/rate-margin-selftest
RATE_MARGIN_BAD_CORNERS := ppm+100,latency1

rate-margin-selftest:
	rm -rf $(RATE_MARGIN_SELFTEST)
	mkdir -p $(RATE_MARGIN_SELFTEST)
	cp -r rtl $(RATE_MARGIN_SELFTEST)/rtl
	patch -d $(RATE_MARGIN_SELFTEST)/rtl -p1 --fuzz=0 --no-backup-if-mismatch --quiet \
	  < tests/cases/rate_margin_low_idle.patch
	! RATE_MARGIN_OUT=$(RATE_MARGIN_SELFTEST) scripts/rate_margin.sh --quick \
	  --corners $(RATE_MARGIN_BAD_CORNERS) $(RATE_MARGIN_SELFTEST)/rtl \
	  > $(RATE_MARGIN_SELFTEST)/selftest.log 2>&1
	for name in $$(tr , ' ' <<< "$(RATE_MARGIN_BAD_CORNERS)"); do \
	  grep "^MISS $$name: .*;.* idle below 0\.85" $(RATE_MARGIN_SELFTEST)/selftest.log \
	    || { echo "not reported: idle miss at $$name"; exit 1; }; \
	done
	@echo "RATE MARGIN SELF-TEST PASSED: the script failed on the adapter with the former insert threshold and no idle raise"

# The marker lock with three mutants that plusargs switch on, on a patched copy of the RTL: failing
# markers counted in cycles with no block, missed never set, and missed set only in cycles with
# no block. Each run must fail, with the
# mutant in the slot that the sign-off draw chose and then in every slot.
MARKER_LOCK_SELFTEST ?= build/marker-lock-selftest
MARKER_LOCK_RTL := rtl/fhr_lane_pkg.sv $(filter-out rtl/fhr_lane_pkg.sv,$(wildcard rtl/*.sv))
REPEAT_LANES_ARGS := +test=repeat_lanes +ami=60 +skew_bits=940 +ppm=100 +seed=1

marker-lock-selftest:
	rm -rf $(MARKER_LOCK_SELFTEST)
	mkdir -p $(MARKER_LOCK_SELFTEST)
	cp -r rtl $(MARKER_LOCK_SELFTEST)/rtl
	patch -d $(MARKER_LOCK_SELFTEST)/rtl -p1 --fuzz=0 --no-backup-if-mismatch --quiet \
	  < tests/cases/marker_lock_mutants.patch
	scripts/sim_models.sh $(MARKER_LOCK_SELFTEST)/models.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module barbuda_fhr_tb --Mdir $(MARKER_LOCK_SELFTEST)/obj -o bench $(MARKER_LOCK_SELFTEST)/models.sv \
	  $(addprefix $(MARKER_LOCK_SELFTEST)/,$(MARKER_LOCK_RTL)) \
	  tb/fhr_tb_pkg.sv $(filter-out tb/fhr_tb_pkg.sv tb/barbuda_fhr%,$(wildcard tb/*.sv)) tb/barbuda_fhr_tb.sv \
	  > $(MARKER_LOCK_SELFTEST)/build.log 2>&1
	for slot in 'u_lane1.g_rx[0]' .; do \
	  $(MARKER_LOCK_SELFTEST)/obj/bench +test=relock "+mutant_fails=$$slot" > $(MARKER_LOCK_SELFTEST)/relock.log 2>&1; \
	  grep -q "^BENCH FAIL" $(MARKER_LOCK_SELFTEST)/relock.log \
	    && grep "^relock: three bad markers on every lane, AM_LOCK" $(MARKER_LOCK_SELFTEST)/relock.log | grep -v "fffff$$" \
	    || { echo "relock passed with fails counted in every cycle in $$slot"; exit 1; }; \
	done
	for slot in 'u_lane2.g_rx[1]' .; do \
	  $(MARKER_LOCK_SELFTEST)/obj/bench $(REPEAT_LANES_ARGS) "+mutant_missed=$$slot" \
	    > $(MARKER_LOCK_SELFTEST)/repeat_lanes.log 2>&1; \
	  grep -q "^BENCH FAIL" $(MARKER_LOCK_SELFTEST)/repeat_lanes.log \
	    && grep "^repeat_lanes: repeated block missed on lanes: [0-9]" $(MARKER_LOCK_SELFTEST)/repeat_lanes.log \
	    || { echo "repeat_lanes passed with missed stuck at 0 in $$slot"; exit 1; }; \
	done
	for slot in 'g_rx[2]' .; do \
	  $(MARKER_LOCK_SELFTEST)/obj/bench $(REPEAT_LANES_ARGS) "+mutant_missed_cond=$$slot" \
	    > $(MARKER_LOCK_SELFTEST)/repeat_lanes_cond.log 2>&1; \
	  grep -q "^BENCH FAIL" $(MARKER_LOCK_SELFTEST)/repeat_lanes_cond.log \
	    && grep "^repeat_lanes: repeated block missed on lanes: [0-9]" $(MARKER_LOCK_SELFTEST)/repeat_lanes_cond.log \
	    || { echo "repeat_lanes passed with missed updated only in cycles with no block in $$slot"; exit 1; }; \
	done
	@echo "MARKER LOCK SELF-TEST PASSED: relock and repeat_lanes failed on the three mutants"

static-selftest:
	scripts/static_selftest.sh

model:
	scripts/run_models.sh

model-check:
	$(PYTHON) model/fhr_model.py --check

unit:
	scripts/run_unit.sh

include flow/flow.mk
include scripts/own_timing.mk
include scripts/own_layout.mk
include scripts/reset_sweep.mk

# EARLY SIGN-OFF
# The partition is judged on its placed database, the top on its synthesized netlist.
lane-early: lane-place
	$(SIGNOFF) run $(LANE_CONFIG) --early $(LANE_RESULTS)/3_place.odb

top-early: top-synth
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_RESULTS)/1_2_yosys.v

# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command on each and the project's own
# checks. Every step runs after a miss too, and the target fails on any miss. RECORD=1 renews
# the recorded figures, which a new layout moves.
RECORD ?=
signoff:
	THREADS=$(THREADS) SIDE_THREADS=$(SIDE_THREADS) RECORD=$(RECORD) scripts/signoff_all.sh
