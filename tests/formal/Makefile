OUT ?= ../../build/formal
# The RX FIFO reset proof took about 23 minutes on one machine, and 2,264 s on another beside a
# layout (route-15), where a limit of 1,800 s left it undecided twice. An undecided proof fails.
PDR_SECONDS ?= 5400
MITERS := parse_header_pos prb_lane11 marker_lock_hunt
CLOCKED_MITERS := rx_reset_sync

.PHONY: all relay_count $(MITERS) $(CLOCKED_MITERS)
all: $(MITERS) $(CLOCKED_MITERS) relay_count

# MUTANTS AGAINST THE RTL
# Each mutant must give a proof, and its bad case in tests/cases a counterexample
$(MITERS):
	./prove.sh $@ $@_mutant.ys proved $(OUT) $(PDR_SECONDS)
	./prove.sh $@ ../cases/formal_$@_visible.ys fails $(OUT) $(PDR_SECONDS)

# Designs with two clocks are compared at each step of a global clock. rx_reset_sync compares
# the RTL with a copy whose RX FIFO write side takes the core reset at once.
$(CLOCKED_MITERS):
	./prove.sh $@ $@_mutant.ys proved $(OUT) $(PDR_SECONDS) miter_clocks.ys
	./prove.sh $@ ../cases/formal_$@_visible.ys fails $(OUT) $(PDR_SECONDS) miter_clocks.ys

# BOUND ASSUMED BY prb_lane11
relay_count:
	mkdir -p $(OUT)
	sby -f --prefix $(OUT)/relay_count relay_count.sby proof selftest
