RESET_SWEEP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_SWEEP_BUILD ?= $(RESET_SWEEP_ROOT)/build/reset_sweep
RESET_SWEEP_CASES := $(RESET_SWEEP_ROOT)/tests/cases
RESET_SWEEP = python3 $(RESET_SWEEP_ROOT)/scripts/reset_sweep.py
RESET_SWEEP_JOBS ?= 2
RESET_SWEEP_ARGS ?=
RESET_SWEEP_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
RESET_SWEEP_LANE_NETLIST ?= $(LANE_FINAL)/6_final.v

.PHONY: reset-sweep reset-sweep-gates reset-sweep-selftest reset-sweep-clear-selftest

# RESET SWEEP
# Every reset at its minimum length from random starts, and in every cycle of a transfer of each
# crossing. Each case prints a PASS or MISS line, and the target fails on any miss.
reset-sweep:
	$(RESET_SWEEP) --form rtl --jobs $(RESET_SWEEP_JOBS) --build $(RESET_SWEEP_BUILD)/rtl \
	  --report $(RESET_SWEEP_BUILD)/rtl.txt $(RESET_SWEEP_ARGS)

# The same runs on the final netlists of both levels, with the kit's cell models
reset-sweep-gates:
	$(RESET_SWEEP) --form gates --jobs $(RESET_SWEEP_JOBS) --netlist $(RESET_SWEEP_TOP_NETLIST) \
	  --netlist $(RESET_SWEEP_LANE_NETLIST) --build $(RESET_SWEEP_BUILD)/gates \
	  --report $(RESET_SWEEP_BUILD)/gates.txt $(RESET_SWEEP_ARGS)

# SELF-TEST
# The register handshake cases with reg_rst_n left out while its checks still run. The sweep
# must fail and report every line of the case file (extended regular expressions).
reset-sweep-selftest:
	mkdir -p $(RESET_SWEEP_BUILD)
	! $(RESET_SWEEP) --form rtl --jobs $(RESET_SWEEP_JOBS) --build $(RESET_SWEEP_BUILD)/rtl \
	  --report $(RESET_SWEEP_BUILD)/selftest.txt --group reg --plusarg +reset=reg_rst_n \
	  --plusarg +skip_hold=reg_rst_n > $(RESET_SWEEP_BUILD)/selftest.log 2>&1
	while read -r expected; do \
	  grep -Eq -- "$$expected" $(RESET_SWEEP_BUILD)/selftest.txt || { echo "not reported: $$expected"; exit 1; }; \
	done < $(RESET_SWEEP_CASES)/reset_sweep_skip_hold.txt
	@echo "RESET SWEEP SELF-TEST PASSED: the sweep failed on the left-out reset and reported its misses"

# Every reset synchronizer asserting at once, on a patched copy of the RTL. The register handshake
# cases must report both handshake clears changing off their own clock's edges.
RESET_SWEEP_AT_ONCE := $(RESET_SWEEP_BUILD)/at_once

reset-sweep-clear-selftest:
	rm -rf $(RESET_SWEEP_AT_ONCE)
	mkdir -p $(RESET_SWEEP_AT_ONCE)
	cp -r $(RESET_SWEEP_ROOT)/rtl $(RESET_SWEEP_AT_ONCE)/rtl
	patch -d $(RESET_SWEEP_AT_ONCE)/rtl -p1 --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(RESET_SWEEP_CASES)/reset_sync_at_once.patch
	! $(RESET_SWEEP) --form rtl --rtl $(RESET_SWEEP_AT_ONCE)/rtl --jobs $(RESET_SWEEP_JOBS) \
	  --build $(RESET_SWEEP_AT_ONCE)/build --report $(RESET_SWEEP_AT_ONCE)/report.txt --group reg \
	  > $(RESET_SWEEP_AT_ONCE)/selftest.log 2>&1
	for clear in port_clear file_clear; do \
	  grep -Eq "^MISS  reg: clear_edge .*: $$clear changed at .* off its clock's edges" $(RESET_SWEEP_AT_ONCE)/report.txt \
	    || { echo "not reported: $$clear off its clock's edges"; exit 1; }; \
	done
	@echo "RESET SWEEP CLEAR SELF-TEST PASSED: the sweep failed on clears asserted at once and reported them"
