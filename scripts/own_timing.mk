# FLAT TIMING, CLOCK TREES AND CROSSINGS ACROSS THE HIERARCHY
OWN_BUILD ?= $(FHR_ROOT)/build/own
OWN_STAGE ?= final
OWN_LANE_RESULTS ?= $(LANE_FINAL)
OWN_TOP_RESULTS ?= $(TOP_FINAL)
OWN_DIR = $(OWN_BUILD)/$(OWN_STAGE)
OWN_REPORTS = $(OWN_DIR)/reports
OWN_INSTANCES = u_lane0 u_lane1 u_lane2 u_lane3
OWN_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
OWN_STA = sta -no_init -no_splash -exit
OWN_SCRIPTS = $(FHR_ROOT)/scripts

.PHONY: own-sta own-clocks own-crossings own-timing own-timing-selftest own-parasitics

# LIBERTY BY CORNER
# The lists are the flow's own, with the SRAMs' typical view at both corners.
$(OWN_BUILD)/libs_%.txt:
	mkdir -p $(OWN_BUILD)
	corner=$$(echo $* | tr a-z A-Z); \
	libs=$$($(LANE_ORFS) print-$${corner}_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	test -n "$$libs" && echo $$libs $(OWN_SRAM_LIBS) > $@

# NETLISTS AND PARASITICS
# The routed netlists are the flow's. Its 6_final.spef is taken where the flow wrote one, and
# otherwise each level is extracted here with the platform's rules (one rule set serves both
# corners). The partition SPEF is then placed under each of the four instances. Any other
# OWN_STAGE reads the databases named by OWN_LANE_ODB and OWN_TOP_ODB with the placement
# estimate, which serves only to try the checks before routing.
ifeq ($(OWN_STAGE),final)
OWN_LANE_ODB = 6_final.odb
OWN_TOP_ODB = 6_final.odb
OWN_LANE_NETLIST = $(OWN_LANE_RESULTS)/6_final.v
OWN_TOP_NETLIST = $(OWN_TOP_RESULTS)/6_final.v
OWN_LANE_SPEF = $(or $(wildcard $(OWN_LANE_RESULTS)/6_final.spef),$(OWN_DIR)/fhr_lane.spef)
OWN_TOP_SPEF = $(or $(wildcard $(OWN_TOP_RESULTS)/6_final.spef),$(OWN_DIR)/barbuda_fhr.spef)
else
OWN_LANE_ODB ?= 3_place.odb
OWN_TOP_ODB ?= 3_place.odb
OWN_LANE_NETLIST = $(OWN_DIR)/fhr_lane.v
OWN_TOP_NETLIST = $(OWN_DIR)/barbuda_fhr.v
OWN_LANE_SPEF = $(OWN_DIR)/fhr_lane.spef
OWN_TOP_SPEF = $(OWN_DIR)/barbuda_fhr.spef
endif
OWN_FLAT_SPEF = $(OWN_DIR)/flat.spef

$(OWN_DIR)/fhr_lane.v $(OWN_DIR)/fhr_lane.spef &: $(OWN_BUILD)/libs_slow.txt
	mkdir -p $(OWN_DIR)
	FHR_ROOT=$(FHR_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FHR_STAGE=$(OWN_STAGE) \
	FHR_LIBS="$$(cat $<)" FHR_ODB=$(OWN_LANE_RESULTS)/$(OWN_LANE_ODB) \
	FHR_NETLIST=$(OWN_DIR)/fhr_lane.v FHR_SPEF=$(OWN_DIR)/fhr_lane.spef \
	openroad -exit -no_init $(OWN_SCRIPTS)/level_parasitics.tcl > $(OWN_DIR)/fhr_lane_parasitics.log 2>&1

# The top reads the partition's slow view where there is one. It only links the instances here.
OWN_LANE_VIEW ?= $(wildcard $(LANE_BUILD)/views/fhr_lane_slow.lib)

$(OWN_DIR)/barbuda_fhr.v $(OWN_DIR)/barbuda_fhr.spef &: $(OWN_BUILD)/libs_slow.txt
	mkdir -p $(OWN_DIR)
	FHR_ROOT=$(FHR_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FHR_STAGE=$(OWN_STAGE) \
	FHR_LIBS="$$(cat $<) $(OWN_LANE_VIEW)" FHR_ODB=$(OWN_TOP_RESULTS)/$(OWN_TOP_ODB) \
	FHR_NETLIST=$(OWN_DIR)/barbuda_fhr.v FHR_SPEF=$(OWN_DIR)/barbuda_fhr.spef \
	openroad -exit -no_init $(OWN_SCRIPTS)/level_parasitics.tcl > $(OWN_DIR)/barbuda_fhr_parasitics.log 2>&1

$(OWN_FLAT_SPEF): $(OWN_LANE_SPEF) $(OWN_TOP_SPEF)
	mkdir -p $(OWN_DIR)
	python3 $(OWN_SCRIPTS)/stitch_spef.py --top $(OWN_TOP_SPEF) --partition $(OWN_LANE_SPEF) \
	  --instances $(OWN_INSTANCES) --output $@

own-parasitics: $(OWN_FLAT_SPEF) $(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)

# SESSIONS
# run_session CHECK SCRIPT MODE CORNER SDC EXTRA: one session in the background, its exit
# status kept beside its report. The sessions of a target and their wait share one shell line.
OWN_FLAT = FHR_TOP=barbuda_fhr FHR_NETLISTS="$(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)" \
           FHR_SPEF=$(OWN_FLAT_SPEF) FHR_PARTITION_INSTANCES="$(OWN_INSTANCES)"
OWN_LANE_ALONE = FHR_TOP=fhr_lane FHR_NETLISTS=$(OWN_LANE_NETLIST) FHR_SPEF=$(OWN_LANE_SPEF)

define run_session
( $(6) FHR_CHECK=$(1) FHR_MODE=$(3) FHR_CORNER=$(4) FHR_SDC="$(5)" \
  FHR_LIBS="$$(cat $(OWN_BUILD)/libs_$(4).txt)" FHR_REPORT=$(OWN_REPORTS)/$(1)_$(3)_$(4).txt \
  $(OWN_STA) $(OWN_SCRIPTS)/$(2) > $(OWN_REPORTS)/$(1)_$(3)_$(4).log 2>&1; \
  echo $$? > $(OWN_REPORTS)/$(1)_$(3)_$(4).status ) &
endef

# summarize CHECK COUNT: every session's items in one report. It fails unless all COUNT
# sessions ended with status 0.
define summarize
cat $(OWN_REPORTS)/$(1)_*.txt > $(OWN_REPORTS)/$(1).txt
grep -h "^MISS" $(OWN_REPORTS)/$(1)_*.txt || true
test "$$(cat $(OWN_REPORTS)/$(1)_*.status | grep -c '^0$$')" -eq $(2)
endef

OWN_INPUTS = $(OWN_FLAT_SPEF) $(OWN_BUILD)/libs_slow.txt $(OWN_BUILD)/libs_fast.txt

# FLAT TIMING
# The top's SDC is read for each mode. flat_partition.sdc adds the partition's own crossing
# bounds, which the top's SDC cannot name because the top sees the partition as a view.
own-sta: $(OWN_INPUTS)
	mkdir -p $(OWN_REPORTS)
	rm -f $(OWN_REPORTS)/flat_sta_*
	$(call run_session,flat_sta,flat_sta.tcl,func,slow,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT)) \
	$(call run_session,flat_sta,flat_sta.tcl,func,fast,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT)) \
	$(call run_session,flat_sta,flat_sta.tcl,shift,slow,$(FHR_ROOT)/constraints/barbuda_fhr.shift.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT)) \
	$(call run_session,flat_sta,flat_sta.tcl,shift,fast,$(FHR_ROOT)/constraints/barbuda_fhr.shift.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT)) \
	wait
	$(call summarize,flat_sta,4)

# CLOCK TREES
# Skew and insertion from the top's clock ports to every register and SRAM clock pin, at both
# corners, and the clk_core insertion inside the partition from its own port.
OWN_CLOCK_LIMITS = clk_core 100 595 tx_clk 100 595 rx_clk0 80 350 rx_clk1 80 350 \
                   rx_clk2 80 350 rx_clk3 80 350

own-clocks: $(OWN_INPUTS)
	mkdir -p $(OWN_REPORTS)
	rm -f $(OWN_REPORTS)/clock_tree_*
	$(call run_session,clock_tree,clock_tree.tcl,func,slow,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc,$(OWN_FLAT) FHR_CLOCK_LIMITS="$(OWN_CLOCK_LIMITS)") \
	$(call run_session,clock_tree,clock_tree.tcl,func,fast,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc,$(OWN_FLAT) FHR_CLOCK_LIMITS="$(OWN_CLOCK_LIMITS)") \
	$(call run_session,clock_tree_partition,clock_tree.tcl,func,slow,$(FHR_ROOT)/constraints/fhr_lane.func.sdc,$(OWN_LANE_ALONE) FHR_SCOPE=partition FHR_CLOCK_LIMITS="clk_core 100 250") \
	$(call run_session,clock_tree_partition,clock_tree.tcl,func,fast,$(FHR_ROOT)/constraints/fhr_lane.func.sdc,$(OWN_LANE_ALONE) FHR_SCOPE=partition FHR_CLOCK_LIMITS="clk_core 100 250") \
	wait
	$(call summarize,clock_tree,4)

# CROSSINGS
# 20 Gray buses in each partition copy (five RX and five TX FIFOs, a pointer each way) and 8 in
# the top (four readout FIFOs), judged at both corners. Each session also writes its figures
# per bus, and crossing_table.py joins the corners into one table and a summary.
OWN_CROSSING_SKEW_PS = 150
OWN_CROSSING_DELAY_PS = 1000
OWN_CROSSINGS = FHR_CROSSING_DELAY_PS=$(OWN_CROSSING_DELAY_PS) FHR_CROSSING_SKEW_PS=$(OWN_CROSSING_SKEW_PS) \
                FHR_BUSES_PER_PARTITION=20 FHR_BUSES_TOP=8
OWN_CROSSING_TABLE = python3 $(OWN_SCRIPTS)/crossing_table.py \
                     --skew-ps $(OWN_CROSSING_SKEW_PS) --delay-ps $(OWN_CROSSING_DELAY_PS)

own-crossings: $(OWN_INPUTS)
	mkdir -p $(OWN_REPORTS)
	rm -f $(OWN_REPORTS)/crossings_* $(OWN_DIR)/crossing_*
	$(call run_session,crossings,crossings.tcl,func,slow,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT) $(OWN_CROSSINGS) FHR_CROSSING_DATA=$(OWN_REPORTS)/crossings_func_slow.tsv) \
	$(call run_session,crossings,crossings.tcl,func,fast,$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc $(OWN_SCRIPTS)/flat_partition.sdc,$(OWN_FLAT) $(OWN_CROSSINGS) FHR_CROSSING_DATA=$(OWN_REPORTS)/crossings_func_fast.tsv) \
	wait
	$(OWN_CROSSING_TABLE) --buses 88 \
	  --corner SS=$(OWN_REPORTS)/crossings_func_slow.tsv --corner FF=$(OWN_REPORTS)/crossings_func_fast.tsv \
	  --table $(OWN_DIR)/crossing_table.txt --summary $(OWN_DIR)/crossing_summary.txt; \
	echo $$? > $(OWN_DIR)/crossing_table.status
	$(call summarize,crossings,2)
	test "$$(cat $(OWN_DIR)/crossing_table.status)" = 0

own-timing: own-sta own-clocks own-crossings

# SELF-TEST
# A two-copy case in tests/cases/own_timing, timed once with short wires and once with two long
# ones. Every check must pass the first and report its own miss on the second.
OWN_CASE = $(FHR_ROOT)/tests/cases/own_timing
OWN_TEST = $(OWN_BUILD)/selftest

define selftest_run
$(1) FHR_MODE=func FHR_CORNER=slow FHR_LIBS="$$(cat $(OWN_BUILD)/libs_slow.txt)" \
  FHR_REPORT=$(OWN_TEST)/$(2).txt $(OWN_STA) $(OWN_SCRIPTS)/$(3) > $(OWN_TEST)/$(2).log 2>&1
endef

OWN_CASE_FLAT = FHR_TOP=case_top FHR_NETLISTS="$(OWN_CASE)/case_part.v $(OWN_CASE)/case_top.v" \
                FHR_SDC=$(OWN_CASE)/case_top.sdc FHR_PARTITION_INSTANCES="u_part0 u_part1"
OWN_CASE_CLOCKS = FHR_CLOCK_LIMITS="clk_b 100 595 clk_a0 80 350 clk_a1 80 350"
OWN_CASE_PARTITION = FHR_TOP=case_part FHR_NETLISTS=$(OWN_CASE)/case_part.v FHR_SDC=$(OWN_CASE)/case_part.sdc \
                     FHR_SCOPE=partition FHR_CLOCK_LIMITS="clk_a 80 150"
OWN_CASE_CROSSINGS = FHR_CROSSING_DELAY_PS=$(OWN_CROSSING_DELAY_PS) FHR_CROSSING_SKEW_PS=$(OWN_CROSSING_SKEW_PS) \
                     FHR_BUSES_PER_PARTITION=2 FHR_BUSES_TOP=1

own-timing-selftest: $(OWN_BUILD)/libs_slow.txt
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	for wires in good bad; do \
	  part=$(OWN_CASE)/case_part.spef; \
	  if [ $$wires = bad ]; then part=$(OWN_CASE)/case_part_bad.spef; fi; \
	  python3 $(OWN_SCRIPTS)/stitch_spef.py --top $(OWN_CASE)/case_top.spef --partition $$part \
	    --instances u_part0 u_part1 --output $(OWN_TEST)/$$wires.spef || exit 1; \
	done
	$(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=flat_sta FHR_SPEF=$(OWN_TEST)/good.spef,sta_good,flat_sta.tcl)
	$(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=clock_tree FHR_SPEF=$(OWN_TEST)/good.spef $(OWN_CASE_CLOCKS),clocks_good,clock_tree.tcl)
	$(call selftest_run,$(OWN_CASE_PARTITION) FHR_CHECK=clock_tree FHR_SPEF=$(OWN_CASE)/case_part.spef,partition_good,clock_tree.tcl)
	$(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=crossings FHR_SPEF=$(OWN_TEST)/good.spef $(OWN_CASE_CROSSINGS) FHR_CROSSING_DATA=$(OWN_TEST)/crossings_good.tsv,crossings_good,crossings.tcl)
	$(OWN_CROSSING_TABLE) --buses 5 --corner SS=$(OWN_TEST)/crossings_good.tsv --table $(OWN_TEST)/crossing_table_good.txt \
	  --summary $(OWN_TEST)/crossing_summary_good.txt > $(OWN_TEST)/crossing_table_good.log 2>&1
	! $(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=flat_sta FHR_SPEF=$(OWN_TEST)/bad.spef,sta_bad,flat_sta.tcl)
	! $(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=clock_tree FHR_SPEF=$(OWN_TEST)/bad.spef $(OWN_CASE_CLOCKS),clocks_bad,clock_tree.tcl)
	! $(call selftest_run,$(OWN_CASE_PARTITION) FHR_CHECK=clock_tree FHR_SPEF=$(OWN_CASE)/case_part_bad.spef,partition_bad,clock_tree.tcl)
	! $(call selftest_run,$(OWN_CASE_FLAT) FHR_CHECK=crossings FHR_SPEF=$(OWN_TEST)/bad.spef $(OWN_CASE_CROSSINGS) FHR_CROSSING_DATA=$(OWN_TEST)/crossings_bad.tsv,crossings_bad,crossings.tcl)
	! $(OWN_CROSSING_TABLE) --buses 5 --corner SS=$(OWN_TEST)/crossings_bad.tsv --table $(OWN_TEST)/crossing_table_bad.txt \
	  --summary $(OWN_TEST)/crossing_summary_bad.txt > $(OWN_TEST)/crossing_table_bad.log 2>&1
	grep -q "^MISS  setup/func/slow/clk_b " $(OWN_TEST)/sta_bad.txt
	grep -q "^MISS  flat/skew/slow/clk_a0 " $(OWN_TEST)/clocks_bad.txt
	grep -q "^MISS  partition/insertion/slow/clk_a " $(OWN_TEST)/partition_bad.txt
	grep -q "^MISS  delay/slow/u_part0/u_fifo.wr_gray " $(OWN_TEST)/crossings_bad.txt
	grep -q "^MISS  skew/slow/u_part1/u_fifo.wr_gray " $(OWN_TEST)/crossings_bad.txt
	grep -q "FAILED" $(OWN_TEST)/crossings_bad.txt
	grep -q "^u_part0/u_fifo.wr_gray .* MISS  *u_part0/u_fifo.g_wr_gray_sync\[\*\].u_sync.meta" $(OWN_TEST)/crossing_table_bad.txt
	grep -q "^MISS  u_part0/u_fifo.wr_gray (clk_a0 to clk_b): skew .* ps at SS" $(OWN_TEST)/crossing_summary_bad.txt
	grep -q "^MISS  u_part1/u_fifo.wr_gray (clk_a1 to clk_b): path .* ps at SS" $(OWN_TEST)/crossing_summary_bad.txt
	grep -q "^CROSSING REPORT FAILED" $(OWN_TEST)/crossing_summary_bad.txt
	@echo "own-timing-selftest: every check passed the good case and reported its miss on the bad one"
