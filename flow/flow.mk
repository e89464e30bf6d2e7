FHR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# BUILD FOLDERS AND SETTINGS
LANE_BUILD ?= $(FHR_ROOT)/build/flow/fhr_lane
TOP_BUILD ?= $(FHR_ROOT)/build/flow/barbuda_fhr
NUM_CORES ?= 8
FIFO_DEPTH ?= 4
FLOW_VARIANT ?= base

# The platform sets DONT_USE_CELLS itself, so ours must come from the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       FHR_ROOT=$(FHR_ROOT) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
       FIFO_DEPTH=$(FIFO_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)"
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(FHR_ROOT)/flow/fhr_lane/config.mk WORK_HOME=$(LANE_BUILD)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FHR_ROOT)/flow/barbuda_fhr/config.mk WORK_HOME=$(TOP_BUILD) \
           LANE_VIEWS=$(LANE_BUILD)/views LANE_PORTS=$(TOP_BUILD)/fhr_lane_ports.sv \
           LANE_GDS=$(LANE_FINAL)/6_final.gds

LANE_RESULTS = $(LANE_BUILD)/results/asap7/fhr_lane/$(FLOW_VARIANT)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/barbuda_fhr/$(FLOW_VARIANT)

# The signed-off results are those of the closing ECO (below)
LANE_FINAL = $(LANE_BUILD)/results/asap7/fhr_lane/eco
TOP_FINAL = $(TOP_BUILD)/results/asap7/barbuda_fhr/eco

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-eco lane-abstract
.PHONY: lane-check lane-check-miss
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco handoff

# The top is normally built on the views of the partition after its closing ECO. CI and early
# trials take them from the placed partition instead (LANE_ABSTRACT_STAGE=place).
LANE_ABSTRACT_STAGE ?= eco
LANE_ABSTRACT_ODB = $(if $(filter place,$(LANE_ABSTRACT_STAGE)),$(LANE_RESULTS)/3_place.odb,$(LANE_FINAL)/6_final.odb)

# LANE PARTITION
lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

# CI stops here: the ORFS hooks fail the run on SDC warnings, check_setup, check_placement and
# check_power_grid, and the floorplan check holds the result to the plan.
LANE_CHECK = cd $(FHR_ROOT) && openroad -exit -no_init -python scripts/check_floorplan.py \
             --odb $(LANE_RESULTS)/3_place.odb --level fhr_lane

lane-place: lane-floorplan
	$(LANE_ORFS) place
	$(LANE_CHECK)

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-route: lane-cts
	$(LANE_ORFS) route

lane-final: lane-route
	$(LANE_ORFS) finish

# Slow, typical and fast views are written in separate sessions, so that neither carries the other's
# clock-to-output times.
lane-abstract: lane-$(LANE_ABSTRACT_STAGE)
	$(MAKE) --no-print-directory $(LANE_BUILD)/views/$(LANE_ABSTRACT_STAGE).done

# A stamp for each source stage, so that views are written again only when their database changes
$(LANE_BUILD)/views/%.done: $(LANE_ABSTRACT_ODB)
	mkdir -p $(LANE_BUILD)/views
	rm -f $(LANE_BUILD)/views/*.done
	for corner in slow typical fast; do \
	  libs=$$($(LANE_ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	  FHR_ROOT=$(FHR_ROOT) FHR_CORNER=$$corner FHR_LIBS="$$libs" FHR_DESIGN=fhr_lane \
	  FHR_ODB=$(LANE_ABSTRACT_ODB) FHR_SDC=$(FHR_ROOT)/constraints/fhr_lane.func.sdc \
	  FHR_VIEWS=$(LANE_BUILD)/views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FHR_ROOT)/flow/lib/abstract.tcl \
	    > $(LANE_BUILD)/views/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

lane-check:
	$(LANE_CHECK)

# The floorplan check must be seen to fail: here it is held to a utilization of 10%, and this
# target passes only when the check reports that miss and its failure.
lane-check-miss: lane-place
	( $(LANE_CHECK) --expect max_utilization_pct=10 || true ) | tee $(LANE_BUILD)/check_miss.log
	grep -q "^MISS  utilization" $(LANE_BUILD)/check_miss.log
	grep -q "FLOORPLAN CHECK FAILED" $(LANE_BUILD)/check_miss.log

# TOP LEVEL
top-synth: lane-abstract
	mkdir -p $(TOP_BUILD)
	awk -f $(FHR_ROOT)/flow/barbuda_fhr/lane_ports.awk $(FHR_ROOT)/rtl/fhr_lane.sv > $(TOP_BUILD)/fhr_lane_ports.new
	cmp -s $(TOP_BUILD)/fhr_lane_ports.new $(TOP_BUILD)/fhr_lane_ports.sv || \
	  mv $(TOP_BUILD)/fhr_lane_ports.new $(TOP_BUILD)/fhr_lane_ports.sv
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	cd $(FHR_ROOT) && openroad -exit -no_init -python scripts/check_floorplan.py \
	  --odb $(TOP_RESULTS)/3_place.odb --level barbuda_fhr

# The SRAM and clock gate clock pins are hung on the tree in a session of its own (clock.tcl)
top-cts: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_2_tree.odb

$(TOP_RESULTS)/4_2_tree.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(FHR_ROOT)/flow/barbuda_fhr/clock.tcl RUN_LOG_NAME_STEM=4_2_tree

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish


# PLACEMENT REPORTS
# Slack by clock at both corners, areas and a picture, for the run table.
lane-report:
	$(LANE_ORFS) run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/report_place.tcl \
	  FHR_REPORT=$(LANE_BUILD)/place_report.txt FHR_PICTURE=$(LANE_BUILD)/place.png QT_QPA_PLATFORM=offscreen

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/report_place.tcl \
	  FHR_REPORT=$(TOP_BUILD)/place_report.txt FHR_PICTURE=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen

# FINAL REPORTS
# Slack by clock from the extracted parasitics, one corner a session, and a picture of the layout.
define final_report
	for corner in slow fast; do \
	  libs=$$($(1) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	  $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/report_final.tcl FHR_CORNER=$$corner FHR_LIBS="$$libs" \
	    FHR_REPORT=$(2)/final_report_$$corner.txt FHR_PICTURE=$(2)/final.png QT_QPA_PLATFORM=offscreen; \
	  grep -q "^cells" $(2)/final_report_$$corner.txt || exit 1; \
	done
endef

lane-final-report:
	$(call final_report,$(LANE_ORFS),$(LANE_BUILD))

top-final-report:
	$(call final_report,$(TOP_ORFS),$(TOP_BUILD))

# STATIC DROP ESTIMATE
# analyze_power_grid on a top database of the base variant (flow/lib/ir_estimate.tcl, which says
# what it counts), to judge a grid change before a sign-off run, and its summary. IR_STAGE and
# IR_SDC name the database and its SDC; IR_LEGALIZE=1 legalises the tree step's new cells first,
# IR_ACTIVITY sets the activity of every net but the clocks, and IR_STRIP deletes the M5 strap
# pairs centred at the x positions listed (um). IR_BOXES lists NAME:X0,Y0,X1,Y1 regions.
IR_STAGE ?= 4_2_tree
IR_SDC ?= 4_cts.sdc
IR_LEGALIZE ?= 1
IR_ACTIVITY ?=
IR_STRIP ?=
IR_NAME ?= $(IR_STAGE)
IR_OUT = $(FHR_ROOT)/build/ir_estimate/$(IR_NAME)
IR_BOXES ?=
.PHONY: top-ir-estimate
top-ir-estimate:
	rm -rf $(IR_OUT)
	$(TOP_ORFS) NUM_CORES=1 FHR_IR_INPUT=$(IR_STAGE) FHR_IR_SDC=$(IR_SDC) FHR_IR_OUT=$(IR_OUT) \
	  FHR_IR_LEGALIZE=$(IR_LEGALIZE) FHR_IR_ACTIVITY=$(IR_ACTIVITY) FHR_IR_STRIP="$(IR_STRIP)" \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate_$(IR_NAME)
	python3 $(FHR_ROOT)/scripts/ir_estimate.py $(IR_OUT) --map $(foreach box,$(IR_BOXES),--box $(box)) \
	  > $(IR_OUT)/summary.txt; status=$$?; cat $(IR_OUT)/summary.txt; exit $$status

# CLOSING ECO
# Threshold swaps on the routed database, against its extracted parasitics, as a variant of
# its own whose 6_1_fill.odb the stock final steps then take to 6_final and GDS. At the top,
# swaps on the SRAM clock branches (eco_clock.tcl) and then swaps for shift-mode setup
# (eco_shift.tcl) come first, each step with a database of its own.
# FHR_TOP_ECO_ROUTE=1 puts a routed ECO in place of the clock swaps (eco_route.tcl): buffers at the
# partitions' clock pins, two clock tree edits, repair of slew, setup and hold with new cells,
# and the router on the changed nets. It never ran to its end (runs/eco-1.rst), and the tree
# step now makes its clock edits (tree_edits.tcl), so it is off by default.
FHR_TOP_ECO_ROUTE ?= 0
TOP_ECO_BASE = $(if $(filter 1,$(FHR_TOP_ECO_ROUTE)),6_0_eco_routed,6_0_eco_clock)

FHR_ECO_ARGS = FLOW_VARIANT=eco FHR_ECO_MAX_SLEW=290 FHR_ECO_HOLD_MARGIN=6 FHR_ECO_SETUP_MARGIN=5
FHR_ECO_ROUTE_ARGS = FLOW_VARIANT=eco FHR_ECO_SLEW_MARGIN=15 FHR_ECO_SETUP_MARGIN=15 \
                     FHR_ECO_HOLD_MARGIN=12 FHR_ECO_SINK_REACH=25 FHR_ECO_PORT_SKEW=35 \
                     FHR_ECO_PARTITION=fhr_lane FHR_ECO_PIN_REACH=20 \
                     FHR_ECO_PIN_BUFFER=BUFx12_ASAP7_75t_SL FHR_ECO_PIN_OFFSET=1 \
                     FHR_ECO_SECOND_ROUND=40 FHR_ECO_NEIGHBOUR=1 \
                     FHR_ECO_TIMING_TCL=$(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
FHR_ECO_FIX_ARGS = FLOW_VARIANT=eco FHR_ECO_INPUT=6_0_eco_clock_slew FHR_ECO_SPEF=6_0_eco_shift.spef \
                   FHR_ECO_DRC_REPORT=$(TOP_BUILD)/reports/asap7/barbuda_fhr/$(FLOW_VARIANT)/5_route_drc.rpt \
                   FHR_ECO_HOLD_MARGIN=5 FHR_ECO_NEIGHBOUR=1 FHR_ECO_SLEW_MARGIN=2 \
                   FHR_ECO_RIP_NETS="$(FHR_TOP_ECO_RIP_NETS)" FHR_ECO_REROUTE_ALL=$(FHR_TOP_ECO_REROUTE_ALL) \
                   FHR_ECO_TIMING_TCL=$(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
# Nets that the fix-up's router stopped on (DRT-1231, a pin without access point) though no cell
# near them changed; they lose their wires ahead of its route. On route-21 they are the scan
# enables at the SE pins of u_deskew.g_pair[1].u_pair.in_data[1] (net23009) and
# u_txpath.queue_entry[816] (net22913).
FHR_TOP_ECO_RIP_NETS ?= net23009 net22913
# With those nets off, a third stop came in the router's third pass, at a D pin
# (u_relay.u_rewrite.s3_mac_word[82]). The fix-up therefore routes every net again from the
# kept global route (FHR_TOP_ECO_REROUTE_ALL=1), as long as a full detailed route.
FHR_TOP_ECO_REROUTE_ALL ?= 1
# FHR_ECO_IR_SPOTS (x y pairs in um) gives the clock cells near each spot a flavor of lower
# internal power (eco_clock.tcl). It is empty by default: the top's grid has channel straps
# (channel_straps.tcl) where the rails near the tree's upper nodes were fed from one side.
FHR_ECO_IR_SPOTS ?=
FHR_ECO_CLOCK_ARGS = FLOW_VARIANT=eco FHR_ECO_MAX_SLEW=290 FHR_ECO_CLOCK=clk_core FHR_ECO_CLOCK_MARGIN=2 \
                     FHR_ECO_IR_SPOTS="$(FHR_ECO_IR_SPOTS)" FHR_ECO_IR_REACH=10 FHR_ECO_IR_FLAVOR=R
FHR_ECO_SHIFT_ARGS = FLOW_VARIANT=eco FHR_ECO_SETUP_MARGIN=5 FHR_ECO_HOLD_MARGIN=6 \
                     FHR_ECO_SHIFT_SDC=$(FHR_ROOT)/constraints/barbuda_fhr.shift.sdc

# eco_start ORFS FINAL RESULTS: the routed database and its extraction, copied in
define eco_start
	mkdir -p $(2)
	cp $(3)/6_final.odb $(2)/6_0_eco_start.odb
	cp $(3)/6_final.sdc $(2)/6_0_eco_start.sdc
	cp $(3)/6_final.spef $(2)/6_0_eco_start.spef
endef

# eco_swaps ORFS FINAL INPUT: threshold swaps on INPUT.odb, then the final report and GDS
define eco_swaps
	rm -f $(2)/6_1_fill.odb
	$(1) $(FHR_ECO_ARGS) FHR_ECO_INPUT=$(3) run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(2)/6_1_fill.odb
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(1) $(FHR_ECO_ARGS) do-6_report do-gds
endef

lane-eco: lane-final
	$(MAKE) --no-print-directory $(LANE_FINAL)/6_final.gds

$(LANE_FINAL)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(call eco_start,$(LANE_ORFS),$(LANE_FINAL),$(LANE_RESULTS))
	$(call eco_swaps,$(LANE_ORFS),$(LANE_FINAL),6_0_eco_start)

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/6_0_eco_start.odb: $(TOP_RESULTS)/6_final.odb
	$(call eco_start,$(TOP_ORFS),$(TOP_FINAL),$(TOP_RESULTS))

$(TOP_FINAL)/6_0_eco_routed.odb: $(TOP_FINAL)/6_0_eco_start.odb
	rm -f $@
	$(TOP_ORFS) $(FHR_ECO_ROUTE_ARGS) run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	test -s $@

# SRAM clock pins that the tree step left ahead of the top's earliest register are delayed by
# threshold swaps on their own branches (eco_clock.tcl), so that they stay inside the clock's skew.
$(TOP_FINAL)/6_0_eco_clock.odb: $(TOP_FINAL)/6_0_eco_start.odb
	rm -f $@
	$(TOP_ORFS) $(FHR_ECO_CLOCK_ARGS) FHR_ECO_INPUT=6_0_eco_start \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock
	test -s $@

$(TOP_FINAL)/6_0_eco_shift.odb: $(TOP_FINAL)/$(TOP_ECO_BASE).odb
	rm -f $@
	$(TOP_ORFS) $(FHR_ECO_SHIFT_ARGS) FHR_ECO_INPUT=$(TOP_ECO_BASE) \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	test -s $@

# At the top the swaps are followed by a routed fix-up (eco_fix.tcl) for what they leave: the nets
# of the router's last violations, slew and capacitance over the limit less 2%, setup and hold.
# New or resized cells are legalised alone and only the nets around them are routed again, so
# with nothing to fix it routes nothing. On route-3 and route-4 its router stopped on DRT-1231 at
# flop SE and SI pins next to its edits, so the nets of cells within 1 um lose their wires too,
# and a pin without access takes its net's wires off before the router runs again.
$(TOP_FINAL)/6_0_eco_swapped.odb: $(TOP_FINAL)/6_0_eco_shift.odb
	rm -f $@
	$(TOP_ORFS) $(FHR_ECO_ARGS) FHR_ECO_INPUT=6_0_eco_shift FHR_ECO_OUTPUT=6_0_eco_swapped \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $@

# Threshold swaps in sessions of one corner each (eco_corner.tcl), as the sign-off command times
# them: clock-pin slew at the typical corner first, whose pins that no flavor mends are listed
# for the routed fix-up; after it, functional hold at the fast corner and the slow corner's
# setup guard over the hold swaps.
FHR_ECO_CORNER_ARGS = FLOW_VARIANT=eco FHR_ECO_HOLD_MARGIN=6 FHR_ECO_SETUP_MARGIN=5 FHR_ECO_CLOCK_SLEW=57 \
                      FHR_ECO_HOLD_LIST=$(TOP_FINAL)/6_0_eco_hold.swaps \
                      FHR_ECO_SINK_PINS=$(TOP_FINAL)/6_0_eco_clock_slew.pins

# eco_corner STEP CORNER INPUT OUTPUT SPEF
define eco_corner
	rm -f $(TOP_FINAL)/$(4).odb
	$(TOP_ORFS) $(FHR_ECO_CORNER_ARGS) CORNERS=$(2) FHR_ECO_CORNER_STEP=$(1) \
	  FHR_ECO_INPUT=$(3) FHR_ECO_OUTPUT=$(4) FHR_ECO_SPEF=$(5) \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_corner.tcl RUN_LOG_NAME_STEM=$(4)
	test -s $(TOP_FINAL)/$(4).odb
endef

$(TOP_FINAL)/6_0_eco_clock_slew.odb: $(TOP_FINAL)/6_0_eco_swapped.odb
	$(call eco_corner,clock_slew,typical,6_0_eco_swapped,6_0_eco_clock_slew,6_0_eco_shift.spef)

# The routed fix-up (eco_fix.tcl) follows: repair_design buffers each net whose slew or
# capacitance comes within 2% of its limit at either corner, with the extraction read for each
# corner, which the flavor swaps cannot mend where the wire alone makes the slew; the listed
# clock pins move to a nearer leaf net; and only the changed nets and those of their neighbours
# are routed again. Its database is then extracted for the steps after it (eco_extract.tcl).
# FHR_TOP_ECO_FIX=0 leaves the fix-up out.
FHR_TOP_ECO_FIX ?= 1

$(TOP_FINAL)/6_0_eco_fixed.odb: $(TOP_FINAL)/6_0_eco_clock_slew.odb
	rm -f $@
ifeq ($(FHR_TOP_ECO_FIX),1)
	$(TOP_ORFS) $(FHR_ECO_FIX_ARGS) FHR_ECO_SINK_PINS=$(TOP_FINAL)/6_0_eco_clock_slew.pins \
	  FHR_ECO_SINK_BUFFER=BUFx12_ASAP7_75t_SL FHR_ECO_OUTPUT=6_0_eco_fixed \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix
	test -s $@
	$(TOP_ORFS) FLOW_VARIANT=eco FHR_ECO_INPUT=6_0_eco_fixed \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	test -s $(TOP_FINAL)/6_0_eco_fixed.spef
else
	cp $(TOP_FINAL)/6_0_eco_clock_slew.odb $@
	cp $(TOP_FINAL)/6_0_eco_clock_slew.sdc $(TOP_FINAL)/6_0_eco_fixed.sdc
	cp $(TOP_FINAL)/6_0_eco_shift.spef $(TOP_FINAL)/6_0_eco_fixed.spef
endif

$(TOP_FINAL)/6_0_eco_hold_fast.odb: $(TOP_FINAL)/6_0_eco_fixed.odb
	$(call eco_corner,hold,fast,6_0_eco_fixed,6_0_eco_hold_fast,6_0_eco_fixed.spef)

$(TOP_FINAL)/6_0_eco_hold.odb: $(TOP_FINAL)/6_0_eco_hold_fast.odb
	$(call eco_corner,guard,slow,6_0_eco_hold_fast,6_0_eco_hold,6_0_eco_fixed.spef)

# The last database goes to the final steps, and the layout is read again against the
# partition's current LEF (relef.tcl).
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_0_eco_hold.odb
	rm -f $(TOP_FINAL)/6_1_fill.odb
	cp $(TOP_FINAL)/6_0_eco_hold.odb $(TOP_FINAL)/6_1_fill.odb
	cp $(TOP_FINAL)/6_0_eco_hold.sdc $(TOP_FINAL)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco FHR_RELEF_STAGE=6_1_fill FHR_RELEF_STEP=def \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/relef.tcl RUN_LOG_NAME_STEM=6_0_relef_def
	$(TOP_ORFS) FLOW_VARIANT=eco FHR_RELEF_STAGE=6_1_fill FHR_RELEF_STEP=db \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/relef.tcl RUN_LOG_NAME_STEM=6_0_relef_db
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ORFS) $(FHR_ECO_ARGS) do-6_report do-gds

# HAND-OFF VIEWS
# The views are taken from the sign-off build of each level (LANE_BUILD, TOP_BUILD), which is
# never built again here, so a missing result fails the target. The partition's LEF and Liberty
# are those that its flow wrote from its final database, and the top's are written here at the
# two corners of its flow. The flow extracts one RC set for every corner, so each level has one
# SPEF. The top's GDS already holds the partition's layout, merged in by the flow's last step.
HANDOFF ?= $(FHR_ROOT)/build/handoff
HANDOFF_LANE_CORNERS = slow typical fast
HANDOFF_TOP_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_RESULTS = $(foreach results,$(LANE_FINAL) $(TOP_FINAL),$(addprefix $(results)/6_final.,gds v spef)) \
                  $(TOP_FINAL)/6_final.odb $(LANE_BUILD)/views/fhr_lane.lef \
                  $(foreach corner,$(HANDOFF_LANE_CORNERS),$(LANE_BUILD)/views/fhr_lane_$(corner).lib)

.PHONY: handoff-check handoff-flat handoff-loads handoff-check-selftest

handoff:
	for file in $(HANDOFF_RESULTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	test $(LANE_BUILD)/views/eco.done -nt $(LANE_FINAL)/6_final.odb || \
	  { echo "handoff: the partition's views are older than its final database"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/top
	for corner in $(HANDOFF_TOP_CORNERS); do \
	  libs=$$($(TOP_ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	  FHR_ROOT=$(FHR_ROOT) FHR_CORNER=$$corner FHR_LIBS="$$libs" FHR_DESIGN=barbuda_fhr \
	  FHR_ODB=$(TOP_FINAL)/6_final.odb FHR_SDC=$(FHR_ROOT)/constraints/barbuda_fhr.func.sdc \
	  FHR_VIEWS=$(HANDOFF)/top PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(NUM_CORES) $(FHR_ROOT)/flow/lib/abstract.tcl \
	    > $(HANDOFF)/top/abstract_$$corner.log 2>&1 || exit 1; \
	done
	cp $(HANDOFF)/top/barbuda_fhr.lef $(HANDOFF)/top/barbuda_fhr_*.lib $(HANDOFF)/
	cp $(LANE_BUILD)/views/fhr_lane.lef $(LANE_BUILD)/views/fhr_lane_*.lib $(HANDOFF)/
	for level in fhr_lane:$(LANE_FINAL) barbuda_fhr:$(TOP_FINAL); do \
	  name=$${level%%:*}; results=$${level#*:}; \
	  cp $$results/6_final.gds $(HANDOFF)/$$name.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$name.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$name.spef; \
	done
	cp $(FHR_ROOT)/constraints/*.sdc $(HANDOFF)/
	printf 'fhr_lane %s\nbarbuda_fhr %s\n' $(LANE_FINAL) $(TOP_FINAL) > $(HANDOFF)/sources.txt
	cd $(HANDOFF) && md5sum *.gds *.lef *.lib *.v *.spef *.sdc > MD5SUMS

# HAND-OFF CHECK
# Each view is loaded once by the tool that would read it. OpenROAD reads the LEF and links the
# netlist, and holds the abstract's and each Liberty view's pins to the netlist's ports. KLayout
# reads the GDS, and the partition cell in the top's GDS must equal the partition's own GDS.
# OpenSTA reads each level's netlist, SPEF and SDC in both modes at every corner of its views, the
# top with the partition's Liberty. The rule for every session, in handoff_check.py: it fails on
# an error, on a warning that a cell, pin, port, net or instance was not found, and on any driver
# with loads that the SPEF leaves unannotated in whole or in part.
# The top's worst slack per clock on the partition's views is then tabled against flat timing
# through both netlists (own-sta), and only a load error fails that step. The flat sessions take
# turns on a lock, beside the others, to stay at two threads.
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_OWN = OWN_BUILD=$(HANDOFF_CHECK)/flat OWN_STAGE=final
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOOL = $(HANDOFF_PYTHON) $(FHR_ROOT)/scripts/handoff_check.py
HANDOFF_SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
HANDOFF_SESSIONS = lef_fhr_lane lef_barbuda_fhr gds \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_LANE_CORNERS),sta_fhr_lane_$(mode)_$(corner))) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TOP_CORNERS),sta_barbuda_fhr_$(mode)_$(corner)))

# handoff_session FOLDER NAME COMMAND: its log and exit status beside its report in FOLDER/check
define handoff_session
$(3) > $(1)/check/$(2).log 2>&1; echo $$? > $(1)/check/$(2).status
endef

# handoff_lef FOLDER LEVEL CORNERS LIBS LEFS: abstract, netlist and Liberty views of one level
define handoff_lef
$(call handoff_session,$(1),lef_$(2),FHR_DESIGN=$(2) FHR_LIBS="$(4)" FHR_LEFS="$(5)" \
  FHR_LEF=$(1)/$(2).lef FHR_NETLIST=$(1)/$(2).v FHR_VIEWS="$(foreach corner,$(3),$(1)/$(2)_$(corner).lib)" \
  FHR_REPORT=$(1)/check/lef_$(2).txt openroad -exit -no_init -threads 1 $(FHR_ROOT)/scripts/handoff_lef.tcl)
endef

# handoff_sta FOLDER LEVEL MODE CORNER LIBS: one level's netlist, SPEF and SDC, timed by flat_sta.tcl
define handoff_sta
$(call handoff_session,$(1),sta_$(2)_$(3)_$(4),FHR_CHECK=sta_$(2) FHR_MODE=$(3) FHR_CORNER=$(4) FHR_TOP=$(2) \
  FHR_NETLISTS=$(1)/$(2).v FHR_SPEF=$(1)/$(2).spef FHR_SDC=$(1)/$(2).$(3).sdc FHR_LIBS="$(5)" \
  FHR_REPORT=$(1)/check/sta_$(2)_$(3)_$(4).txt sta -no_init -no_splash -exit $(FHR_ROOT)/scripts/flat_sta.tcl)
endef

handoff-check:
	printf 'fhr_lane %s\nbarbuda_fhr %s\n' $(LANE_FINAL) $(TOP_FINAL) | cmp - $(HANDOFF)/sources.txt
	cd $(HANDOFF) && md5sum --check --quiet MD5SUMS
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory $(HANDOFF_OWN) \
	  $(foreach corner,$(HANDOFF_LANE_CORNERS),$(HANDOFF_CHECK)/flat/libs_$(corner).txt)
	$(LANE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' \
	  > $(HANDOFF_CHECK)/lefs.txt
	$(MAKE) --no-print-directory -j2 handoff-flat handoff-loads
	status=0; \
	$(HANDOFF_TOOL) timing --views $(HANDOFF_CHECK) --flat $(HANDOFF_CHECK)/flat/final/reports \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_TOP_CORNERS) \
	  --source top=$(TOP_FINAL) --source partition=$(LANE_FINAL) \
	  --table $(HANDOFF)/timing_views_flat.txt > $(HANDOFF_CHECK)/timing.log 2>&1 || status=1; \
	$(HANDOFF_TOOL) judge --dir $(HANDOFF_CHECK) $(addprefix --session ,$(HANDOFF_SESSIONS)) \
	  --summary $(HANDOFF)/check.txt || status=1; \
	exit $$status

# A slack miss fails own-sta, which is no load error, so its status is left to the table.
handoff-flat:
	-$(MAKE) --no-print-directory own-sta $(HANDOFF_OWN) \
	  OWN_STA="flock $(HANDOFF_CHECK)/flat.lock sta -no_init -no_splash -exit" > $(HANDOFF_CHECK)/flat.log 2>&1

handoff-loads:
	libs() { echo $$(cat $(HANDOFF_CHECK)/flat/libs_$$1.txt) $$2; }; \
	lefs="$$(cat $(HANDOFF_CHECK)/lefs.txt) $(HANDOFF_SRAM_LEFS)"; \
	$(call handoff_lef,$(HANDOFF),fhr_lane,$(HANDOFF_LANE_CORNERS),$$(libs slow),$$lefs); \
	$(call handoff_lef,$(HANDOFF),barbuda_fhr,$(HANDOFF_TOP_CORNERS),$$(libs slow $(HANDOFF)/fhr_lane_slow.lib),$$lefs $(HANDOFF)/fhr_lane.lef); \
	$(call handoff_session,$(HANDOFF),gds,$(HANDOFF_TOOL) gds \
	  --layout fhr_lane=$(HANDOFF)/fhr_lane.gds --layout barbuda_fhr=$(HANDOFF)/barbuda_fhr.gds \
	  --lef fhr_lane=$(HANDOFF)/fhr_lane.lef --lef barbuda_fhr=$(HANDOFF)/barbuda_fhr.lef \
	  --merged barbuda_fhr:fhr_lane:4 --allow-empty 'fakeram.*' --report $(HANDOFF_CHECK)/gds.txt); \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_LANE_CORNERS); do \
	    $(call handoff_sta,$(HANDOFF),fhr_lane,$${mode},$${corner},$$(libs $$corner)); \
	  done; \
	  for corner in $(HANDOFF_TOP_CORNERS); do \
	    $(call handoff_sta,$(HANDOFF),barbuda_fhr,$${mode},$${corner},$$(libs $$corner $(HANDOFF)/fhr_lane_$$corner.lib)); \
	  done; \
	done

# SELF-TEST
# A small partition (case_part, the netlist, SPEF and SDC of tests/cases/own_timing) placed twice
# in a small top, with its views in tests/cases/handoff. The good case must pass, and each bad
# case must fail with its own misses: bad_layout has a LEF without one pin and with another
# turned round, and a top layout whose partition cell differs from the partition's own and holds
# an empty cell; bad_timing has a netlist cell of no library, a SPEF without one net and an SDC
# naming a port that does not exist.
HANDOFF_CASE = $(FHR_ROOT)/tests/cases/handoff
HANDOFF_TEST = $(FHR_ROOT)/build/handoff_selftest

handoff-check-selftest:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	$(MAKE) --no-print-directory $(OWN_BUILD)/libs_slow.txt
	$(LANE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' \
	  > $(HANDOFF_TEST)/lefs.txt
	libs="$$(cat $(OWN_BUILD)/libs_slow.txt)"; \
	lefs="$$(cat $(HANDOFF_TEST)/lefs.txt)"; \
	for case in good bad_layout bad_timing; do \
	  folder=$(HANDOFF_TEST)/$$case; \
	  lef=case_part.lef; top=case_top.cif; \
	  netlist=$(OWN_CASE)/case_part.v; spef=$(OWN_CASE)/case_part.spef; sdc=$(OWN_CASE)/case_part.sdc; \
	  if [ $$case = bad_layout ]; then lef=case_part_bad.lef; top=case_top_bad.cif; fi; \
	  if [ $$case = bad_timing ]; then \
	    netlist=$(HANDOFF_CASE)/case_part_bad.v; spef=$(HANDOFF_CASE)/case_part_unannotated.spef; \
	    sdc=$(HANDOFF_CASE)/case_part_bad.sdc; \
	  fi; \
	  mkdir -p $$folder/check; \
	  cp $(HANDOFF_CASE)/$$lef $$folder/case_part.lef; \
	  cp $(HANDOFF_CASE)/case_part_slow.lib $$folder/; \
	  cp $$netlist $$folder/case_part.v; \
	  cp $$spef $$folder/case_part.spef; \
	  cp $$sdc $$folder/case_part.func.sdc; \
	  $(call handoff_lef,$$folder,case_part,slow,$$libs,$$lefs); \
	  $(call handoff_session,$$folder,gds,$(HANDOFF_TOOL) gds \
	    --layout case_part=$(HANDOFF_CASE)/case_part.cif --layout case_top=$(HANDOFF_CASE)/$$top \
	    --lef case_part=$$folder/case_part.lef --merged case_top:case_part:2 --report $$folder/check/gds.txt); \
	  $(call handoff_sta,$$folder,case_part,func,slow,$$libs); \
	  if [ $$case = good ]; then \
	    cp $$folder/check/sta_case_part_func_slow.txt $$folder/check/flat_sta_func_slow.txt; \
	  fi; \
	  $(HANDOFF_TOOL) timing --level case_part --views $$folder/check --flat $(HANDOFF_TEST)/good/check \
	    --modes func --corners slow --table $$folder/timing.txt > $$folder/timing.log 2>&1; \
	  echo $$? > $$folder/timing.status; \
	  $(HANDOFF_TOOL) judge --dir $$folder/check --session lef_case_part --session gds \
	    --session sta_case_part_func_slow --summary $$folder/check.txt > $$folder/judge.log 2>&1; \
	  echo $$? > $$folder/judge.status; \
	done
	grep -qx 0 $(HANDOFF_TEST)/good/timing.status
	grep -qx 0 $(HANDOFF_TEST)/good/judge.status
	grep -qx 1 $(HANDOFF_TEST)/bad_layout/judge.status
	grep -qx 1 $(HANDOFF_TEST)/bad_timing/judge.status
	grep -qx 1 $(HANDOFF_TEST)/bad_timing/timing.status
	grep -q "^MISS  lef/pins_against_netlist .* missing 1, extra 0, direction 1" $(HANDOFF_TEST)/bad_layout/check/lef_case_part.txt
	grep -q "^MISS  case_top/case_part/same_as_partition_gds" $(HANDOFF_TEST)/bad_layout/check/gds.txt
	grep -q "^MISS  case_top/empty_cells  *SRAMX" $(HANDOFF_TEST)/bad_layout/check/gds.txt
	grep -q "^MISS  sta_case_part_func_slow/items .*parasitics/drivers_not_annotated" $(HANDOFF_TEST)/bad_timing/check.txt
	grep -q "^MISS  sta_case_part_func_slow/objects_not_found .*module BUFx2_ASAP7_75t_Q not found" $(HANDOFF_TEST)/bad_timing/check.txt
	grep -q "^MISS  sta_case_part_func_slow/objects_not_found .*port 'd_late' not found" $(HANDOFF_TEST)/bad_timing/check.txt
	grep -q "^LOAD ERRORS" $(HANDOFF_TEST)/bad_timing/timing.txt
	@echo "handoff-check-selftest: the good case passed and each bad case reported its own misses"
