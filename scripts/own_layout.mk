OWN_LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_LAYOUT_BUILD ?= $(OWN_LAYOUT_ROOT)/build/own2
OWN_LAYOUT_CASES := $(OWN_LAYOUT_ROOT)/tests/cases
SIGNOFF_REPORTS ?= $(OWN_LAYOUT_ROOT)/build/signoff

OWN_FIGURES = openroad -exit -no_init -python $(OWN_LAYOUT_ROOT)/scripts/layout_figures.py
OWN_IR = python3 $(OWN_LAYOUT_ROOT)/scripts/ir_sum.py
OWN_XCHECK = python3 $(OWN_LAYOUT_ROOT)/scripts/xcheck.py
OWN_XCHECK_NETLIST = python3 $(OWN_LAYOUT_ROOT)/scripts/xcheck_netlist.py
OWN_SCAN = python3 $(OWN_LAYOUT_ROOT)/scripts/scan_shift.py
OWN_PORTS = openroad -exit -no_init -python $(OWN_LAYOUT_ROOT)/scripts/port_nets.py

.PHONY: own-layout own-floorplan own-ports own-ir own-xcheck own-scan own-layout-selftest

# CHECKS ON THE FINAL LAYOUTS
# Each writes its report to the build folder and fails on any miss or missing input.
own-layout:
	status=0; \
	for target in own-floorplan own-ports own-ir own-xcheck own-scan; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

own-floorplan:
	mkdir -p $(OWN_LAYOUT_BUILD)
	$(OWN_FIGURES) --lane $(LANE_FINAL)/6_final.odb --top $(TOP_FINAL)/6_final.odb \
	  --report $(OWN_LAYOUT_BUILD)/floorplan.txt

# Every west port but tx_clk and the resets goes straight to its partition pin: four lanes of
# rx_clk, 80 rx_data and 80 tx_data bits.
own-ports:
	mkdir -p $(OWN_LAYOUT_BUILD)
	$(OWN_PORTS) --top $(TOP_FINAL)/6_final.odb --lane-report $(SIGNOFF_REPORTS)/fhr_lane/report.json \
	  --lane-layout $(LANE_FINAL)/6_final.odb --ports 644 --report $(OWN_LAYOUT_BUILD)/ports.txt

own-ir:
	mkdir -p $(OWN_LAYOUT_BUILD)
	$(OWN_IR) --lane $(SIGNOFF_REPORTS)/fhr_lane/report.json --top $(SIGNOFF_REPORTS)/barbuda_fhr/report.json \
	  --report $(OWN_LAYOUT_BUILD)/ir.txt

# The top's RTL, then the partition's final netlist, which runs even when the first fails.
own-xcheck:
	mkdir -p $(OWN_LAYOUT_BUILD)
	status=0; \
	$(OWN_XCHECK) --build $(OWN_LAYOUT_BUILD)/xcheck --report $(OWN_LAYOUT_BUILD)/xcheck.txt || status=1; \
	$(OWN_XCHECK_NETLIST) --netlist $(LANE_FINAL)/6_final.v --build $(OWN_LAYOUT_BUILD)/xcheck_fhr_lane \
	  --report $(OWN_LAYOUT_BUILD)/xcheck_fhr_lane.txt || status=1; \
	exit $$status

# Both levels run even when the first fails, so that both reports are written.
own-scan:
	mkdir -p $(OWN_LAYOUT_BUILD)
	status=0; \
	$(OWN_SCAN) --top fhr_lane --netlist $(LANE_FINAL)/6_final.v \
	  --build $(OWN_LAYOUT_BUILD)/scan --report $(OWN_LAYOUT_BUILD)/scan_fhr_lane.txt || status=1; \
	$(OWN_SCAN) --top barbuda_fhr --netlist $(TOP_FINAL)/6_final.v --netlist $(LANE_FINAL)/6_final.v \
	  --build $(OWN_LAYOUT_BUILD)/scan --report $(OWN_LAYOUT_BUILD)/scan_barbuda_fhr.txt || status=1; \
	exit $$status

# SELF-TESTS
# Each script is run on a bad input from tests/cases (the x-check on a run without reset), and
# the target passes only when the script fails and reports the planted misses.
OWN_SELFTEST = $(OWN_LAYOUT_BUILD)/selftest

own-layout-selftest:
	mkdir -p $(OWN_SELFTEST)
	! $(OWN_FIGURES) --lane $(OWN_LAYOUT_CASES)/layout_lane_bad.def --top $(OWN_LAYOUT_CASES)/layout_top_bad.def \
	  --lef $(OWN_LAYOUT_CASES)/layout_fhr_lane.lef --report $(OWN_SELFTEST)/floorplan.txt > $(OWN_SELFTEST)/floorplan.log 2>&1
	grep -q "^MISS  utilization fhr_lane: .* = 72.50% (57% to 59%)" $(OWN_SELFTEST)/floorplan.txt
	grep -q "^MISS  channel u_lane0 to u_lane1: 14.00 um" $(OWN_SELFTEST)/floorplan.txt
	grep -q "^PASS  channel u_lane2 to u_lane3: 6.00 um" $(OWN_SELFTEST)/floorplan.txt
	grep -q "^MISS  SLVT fhr_lane: 4 of 9 cells" $(OWN_SELFTEST)/floorplan.txt
	grep -q "^MISS  SLVT whole chip with 4 partitions: 16 of 39 cells" $(OWN_SELFTEST)/floorplan.txt
	! $(OWN_FIGURES) --lane $(OWN_LAYOUT_CASES)/layout_lane_low.def \
	  --report $(OWN_SELFTEST)/floorplan_low.txt > $(OWN_SELFTEST)/floorplan_low.log 2>&1
	grep -q "^MISS  utilization fhr_lane: .* = 42.50% (57% to 59%)" $(OWN_SELFTEST)/floorplan_low.txt
	! $(OWN_PORTS) --top $(OWN_LAYOUT_CASES)/ports_top_bad.def --lef $(OWN_LAYOUT_CASES)/ports_fhr_lane.lef \
	  --lane-report $(OWN_LAYOUT_CASES)/ports_lane_report.json --lane-layout $(OWN_LAYOUT_CASES)/layout_lane_bad.def \
	  --ports 7 --report $(OWN_SELFTEST)/ports.txt > $(OWN_SELFTEST)/ports.log 2>&1
	grep -q "^PASS  port rx_data0\[0\]: u_lane0/rx_data\[0\] (fhr_lane) alone, 1.01 um" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  port rx_data0\[1\]: 0 partition pins; cells port_buffer/A" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  port rx_data0\[2\]: cells second_load/A" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  port rx_data0\[3\]: wire 10.98 um (at most 3 um)" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  port rx_data0\[4\]: meets u_lane0/rx_data\[5\]" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  port rx_clk0: no routed wire" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  fhr_lane port_buffers in its own sign-off run: fail" $(OWN_SELFTEST)/ports.txt
	grep -q "^MISS  fhr_lane sign-off run made on .*layout_lane_bad.def" $(OWN_SELFTEST)/ports.txt
	! $(OWN_IR) --lane $(OWN_LAYOUT_CASES)/ir_lane_report.json --top $(OWN_LAYOUT_CASES)/ir_top_report.json \
	  --report $(OWN_SELFTEST)/ir.txt > $(OWN_SELFTEST)/ir.log 2>&1
	grep -q "^MISS  ir VDD: 1.4% in fhr_lane + 1.7% in barbuda_fhr = 3.1% (at most 3%)" $(OWN_SELFTEST)/ir.txt
	grep -q "^MISS  barbuda_fhr VSS: no drop" $(OWN_SELFTEST)/ir.txt
	! $(OWN_XCHECK) --plusarg skip_reset --cycles 200 --build $(OWN_SELFTEST)/xcheck \
	  --report $(OWN_SELFTEST)/xcheck.txt > $(OWN_SELFTEST)/xcheck.log 2>&1
	grep -q "^MISS  reg_ack (control)" $(OWN_SELFTEST)/xcheck.txt
	! $(OWN_XCHECK_NETLIST) --netlist $(OWN_LAYOUT_CASES)/xcheck_lane_bad.v --lane-index 0 --cycles 400 \
	  --build $(OWN_SELFTEST)/xcheck_lane_bad --report $(OWN_SELFTEST)/xcheck_lane_bad.txt \
	  > $(OWN_SELFTEST)/xcheck_lane_bad.log 2>&1
	grep -q "^MISS  lane 0 tx_data (line) in reset, tx_clk edges 1 to 32 after assertion: 32 of 32 samples unknown" \
	  $(OWN_SELFTEST)/xcheck_lane_bad.txt
	grep -q "^MISS  lane 0 txb_ready (control)" $(OWN_SELFTEST)/xcheck_lane_bad.txt
	grep -q "^PASS  lane 0 rxb_valid (control)" $(OWN_SELFTEST)/xcheck_lane_bad.txt
	! $(OWN_XCHECK_NETLIST) --netlist $(OWN_LAYOUT_CASES)/xcheck_lane_late.v --lane-index 0 --cycles 400 \
	  --build $(OWN_SELFTEST)/xcheck_lane_late --report $(OWN_SELFTEST)/xcheck_lane_late.txt \
	  > $(OWN_SELFTEST)/xcheck_lane_late.log 2>&1
	grep -q "^MISS  lane 0 tx_data (line) in reset, tx_clk edges 1 to 32 after assertion: 1 of 32 samples unknown (at most 0), first at edge 1, last at edge 1" \
	  $(OWN_SELFTEST)/xcheck_lane_late.txt
	grep -q "^PASS  lane 0 tx_data (line) after release" $(OWN_SELFTEST)/xcheck_lane_late.txt
	! $(OWN_XCHECK_NETLIST) --netlist $(OWN_LAYOUT_CASES)/xcheck_lane_held.v --lane-index 0 --cycles 400 \
	  --build $(OWN_SELFTEST)/xcheck_lane_held --report $(OWN_SELFTEST)/xcheck_lane_held.txt \
	  > $(OWN_SELFTEST)/xcheck_lane_held.log 2>&1
	grep -q "^NOTE  lane 0 count_reg: loads 0 (QN 1) at its clock edge at .* ns, the same in all 2 combinations" \
	  $(OWN_SELFTEST)/xcheck_lane_held.txt
	grep -q "^PASS  lane 0 txb_ready (control)" $(OWN_SELFTEST)/xcheck_lane_held.txt
	grep -q "^MISS  lane 0 txs_underflow (control): 448 of 448 samples unknown" $(OWN_SELFTEST)/xcheck_lane_held.txt
	! grep -q "held_reg\|stuck_reg" $(OWN_SELFTEST)/xcheck_lane_held.txt
	! $(OWN_SCAN) --top scan_case --netlist $(OWN_LAYOUT_CASES)/scan_case_bad.v --chains "0:clk_a 1:clk_b" \
	  --margin 64 --build $(OWN_SELFTEST)/scan --report $(OWN_SELFTEST)/scan.txt > $(OWN_SELFTEST)/scan.log 2>&1
	grep -q "^PASS  chain 0 (scan_case clk_a): 3 flops" $(OWN_SELFTEST)/scan.txt
	grep -q "^MISS  chain 1 (scan_case clk_b): scan_out repeats scan_in after 3 cycles, inverted, expected 4" \
	  $(OWN_SELFTEST)/scan.txt
	@echo "OWN LAYOUT SELF-TEST PASSED: every script failed on its bad input"
