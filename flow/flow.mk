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

# CLOSING ECO
# Threshold swaps on the routed database, against its extracted parasitics, as a variant of
# its own whose 6_1_fill.odb the stock final steps then take to 6_final and GDS. At the top,
# swaps for shift-mode setup come first (eco_shift.tcl), each step with a database of its own.
# FHR_TOP_ECO_ROUTE=1 puts a routed ECO ahead of them (eco_route.tcl): buffers at the
# partitions' clock pins, two clock tree edits, repair of slew, setup and hold with new cells,
# and the router on the changed nets. It never ran to its end (runs/eco-1.rst), and the tree
# step now makes its clock edits (tree_edits.tcl), so it is off by default.
FHR_TOP_ECO_ROUTE ?= 0
TOP_ECO_BASE = $(if $(filter 1,$(FHR_TOP_ECO_ROUTE)),6_0_eco_routed,6_0_eco_start)

FHR_ECO_ARGS = FLOW_VARIANT=eco FHR_ECO_MAX_SLEW=290 FHR_ECO_HOLD_MARGIN=6 FHR_ECO_SETUP_MARGIN=5
FHR_ECO_ROUTE_ARGS = FLOW_VARIANT=eco FHR_ECO_SLEW_MARGIN=15 FHR_ECO_SETUP_MARGIN=15 \
                     FHR_ECO_HOLD_MARGIN=12 FHR_ECO_SINK_REACH=25 FHR_ECO_PORT_SKEW=35 \
                     FHR_ECO_PARTITION=fhr_lane FHR_ECO_PIN_REACH=20 \
                     FHR_ECO_PIN_BUFFER=BUFx12_ASAP7_75t_SL FHR_ECO_PIN_OFFSET=1 \
                     FHR_ECO_SECOND_ROUND=40 FHR_ECO_NEIGHBOUR=1 \
                     FHR_ECO_TIMING_TCL=$(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
FHR_ECO_FIX_ARGS = FLOW_VARIANT=eco FHR_ECO_INPUT=6_0_eco_swapped FHR_ECO_SPEF=6_0_eco_shift.spef \
                   FHR_ECO_DRC_REPORT=$(TOP_BUILD)/reports/asap7/barbuda_fhr/$(FLOW_VARIANT)/5_route_drc.rpt \
                   FHR_ECO_HOLD_MARGIN=5 FHR_ECO_NEIGHBOUR=1 FHR_ECO_SLEW_MARGIN=2 \
                   FHR_ECO_TIMING_TCL=$(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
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

# FHR_TOP_ECO_FIX=0 leaves the fix-up out, and the swapped database goes to the final steps. The
# layout is then read again against the partition's current LEF (relef.tcl).
FHR_TOP_ECO_FIX ?= 1

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_0_eco_swapped.odb
	rm -f $(TOP_FINAL)/6_1_fill.odb
ifeq ($(FHR_TOP_ECO_FIX),1)
	$(TOP_ORFS) $(FHR_ECO_FIX_ARGS) run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix
else
	cp $(TOP_FINAL)/6_0_eco_swapped.odb $(TOP_FINAL)/6_1_fill.odb
	cp $(TOP_FINAL)/6_0_eco_swapped.sdc $(TOP_FINAL)/6_1_fill.sdc
endif
	test -s $(TOP_FINAL)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco FHR_RELEF_STAGE=6_1_fill FHR_RELEF_STEP=def \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/relef.tcl RUN_LOG_NAME_STEM=6_0_relef_def
	$(TOP_ORFS) FLOW_VARIANT=eco FHR_RELEF_STAGE=6_1_fill FHR_RELEF_STEP=db \
	  run RUN_SCRIPT=$(FHR_ROOT)/flow/lib/relef.tcl RUN_LOG_NAME_STEM=6_0_relef_db
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ORFS) $(FHR_ECO_ARGS) do-6_report do-gds

# HAND-OFF VIEWS
# LEF and Liberty of both levels (the top's at the slow and fast corners, which its SRAMs and
# partitions have views for), and both levels' GDS, netlist and parasitics
HANDOFF = $(FHR_ROOT)/build/handoff

handoff: lane-abstract top-eco
	mkdir -p $(HANDOFF)/top
	for corner in slow fast; do \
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
