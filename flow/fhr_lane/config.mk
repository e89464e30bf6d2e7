export DESIGN_NAME = fhr_lane
export DESIGN_NICKNAME = fhr_lane
export PLATFORM = asap7

# SOURCES
FHR_RTL ?= $(FHR_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
# Every memory is an SRAM behind its wrapper. Without this, slang turns the FIFO entry arrays
# into memories with unclocked write ports, which Yosys cannot map.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(sort $(wildcard $(FHR_RTL)/fhr_lane*.sv)) \
                       $(FHR_RTL)/fhr_async_fifo.sv \
                       $(FHR_ROOT)/rtl/fhr_sync.sv \
                       $(FHR_ROOT)/rtl/fhr_reset_sync.sv \
                       $(FHR_ROOT)/rtl/fhr_clock_gate.sv
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
export SDC_FILE = $(FHR_ROOT)/constraints/fhr_lane.func.sdc
export FHR_SDC = $(SDC_FILE)
# The flow holds three interface paths to more than the budgets (the SDC's hand-off margins):
# rx_data hold from the rx_clk port, and 30 ps on the clk_core inputs
export FHR_HANDOFF_MARGINS = 1

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. SLVT is taken only by repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view serves sign-off's typical corner; the platform lists its Liberty for one Vt only.
export TYPICAL_LIB_FILES = $(foreach vt,L R SL,$(subst PLACEHOLDER,$(vt),$(TC_NLDM_LIB_FILES_T))) \
                           $(ADDITIONAL_LIBS)

# FLOORPLAN
# The final layout of the present RTL holds 4,289 um2 of cells and taps (route-14). At the
# specification's 58% that is 7,394 um2. The height of 80.19 um (297 rows) follows the west
# column, so the core is 92.232 x 80.19 um (1,708 sites), 7,396 um2.
export DIE_AREA = 0 0 94.392 82.35
export CORE_AREA = 1.08 1.08 93.312 81.27
export FOOTPRINT_TCL = $(FHR_ROOT)/flow/fhr_lane/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FHR_ROOT)/flow/lib/floorplan_hook.tcl
export PDN_TCL = $(FHR_ROOT)/flow/fhr_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(FHR_ROOT)/flow/lib/rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export PRE_RESIZE_TCL = $(FHR_ROOT)/flow/lib/resize_hook.tcl
export POST_RESIZE_TCL = $(FHR_ROOT)/flow/lib/resize_done_hook.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FHR_ROOT)/flow/lib/stitch_hook.tcl
export FHR_SCAN_CHAINS = 0 rx_clk 1 clk_core 2 tx_clk
export POST_DETAIL_PLACE_TCL = $(FHR_ROOT)/flow/lib/place_hook.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FHR_ROOT)/flow/fhr_lane/clock.tcl
# SLVT tree buffers: LVT ones gave the partition 274 ps of clk_core insertion against its
# 250 ps share, SLVT 242 ps, with the same 20 ps of skew at the placement estimate.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10
# Slew is repaired to 20% under the limit, as at the top: the first 58% layout read a placement
# buffer's net of 118 loads under the limit before routing and at 322 ps at FF after it.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
