export DESIGN_NAME = barbuda_fhr
export DESIGN_NICKNAME = barbuda_fhr
export PLATFORM = asap7

# SOURCES
# The partitions are hardened, so slang reads only the port list of fhr_lane (LANE_PORTS, cut
# from its RTL by flow.mk) and the module becomes a black box through its Liberty view. Its full
# RTL as a black box fails elaboration, because slang passes the body's genvars on as parameters.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(filter-out $(FHR_ROOT)/rtl/fhr_lane%.sv,$(sort $(wildcard $(FHR_ROOT)/rtl/*.sv))) \
                       $(LANE_PORTS)
export SDC_FILE = $(FHR_ROOT)/constraints/barbuda_fhr.func.sdc
export FHR_SDC = $(SDC_FILE)
# MACROS
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/fhr_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/fhr_lane_slow.lib
# The partition's layout is merged into the top's GDS
export ADDITIONAL_GDS = $(LANE_GDS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# The partitions' core reset flops stay apart (synth_keep.tcl)
export SYNTH_CANONICALIZE_TCL = $(FHR_ROOT)/flow/barbuda_fhr/synth_keep.tcl

# CORNERS
# The SRAMs have a typical view only, which both corners read. Each corner reads its own lane view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/fhr_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/fhr_lane_fast.lib
# The typical corner serves the closing ECO's clock-pin slew step alone; the platform lists its
# Liberty for one Vt only.
export TYPICAL_LIB_FILES = $(foreach vt,L R SL,$(subst PLACEHOLDER,$(vt),$(TC_NLDM_LIB_FILES_T))) \
                           $(SRAM_LIBS) $(LANE_VIEWS)/fhr_lane_typical.lib

# FLOORPLAN
# Four partitions of 82.35 um, two 6 um channels, the 40 um keep-out with 2.7 um of clearance on
# each side and 1.08 um margins give 388.96 um, rounded up to 1,441 rows. The width is two thirds
# of the height, on the site grid.
export DIE_AREA = 0 0 259.2 389.07
export CORE_AREA = 1.08 1.08 258.12 387.99
export FOOTPRINT_TCL = $(FHR_ROOT)/flow/barbuda_fhr/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FHR_ROOT)/flow/lib/floorplan_hook.tcl
export PDN_TCL = $(FHR_ROOT)/flow/barbuda_fhr/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(FHR_ROOT)/flow/lib/rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FHR_ROOT)/flow/lib/resize_hook.tcl
export POST_RESIZE_TCL = $(FHR_ROOT)/flow/lib/resize_done_hook.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FHR_ROOT)/flow/lib/stitch_hook.tcl
export FHR_SCAN_CHAINS = 12 clk_core 13 clk_smp 14 clk_reg 15 tx_clk
# The lanes' clk_core chains pass through top flops on both sides (flow/lib/scan.tcl), since
# their scan pins stand at the lanes' south-east corners, up to 380 um from the north ports.
export FHR_SCAN_SEGMENTS = 4 u_lane0 1 5 u_lane1 1 6 u_lane2 1 7 u_lane3 1
export FHR_SCAN_SEGMENT_ROOT = clk_core
export POST_DETAIL_PLACE_TCL = $(FHR_ROOT)/flow/lib/place_hook.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FHR_ROOT)/flow/barbuda_fhr/cts_hook.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
export FHR_CLOCK_PIN_REACH = 40
# A hook further than 10 ps from its target looks further out, up to 320 um (clock.tcl). At 40 um
# alone, the gates' hooks found no net early enough and their registers came up to 160 ps late.
export FHR_CLOCK_HOOK_TOLERANCE = 10
export FHR_CLOCK_HOOK_REACH = 320
# The hooks aim 30 ps early at the placement estimate, and pad buffers beside the pins bring
# them to their targets on a global route (clock.tcl). Route-6 aimed at the target, and its
# routed gated registers spread from 359 to 534 ps.
export FHR_CLOCK_HOOK_BIAS = 30
# A hook branch longer than 70 um gets a BUFx8 every 70 um (clock.tcl): route-7's unrepeated
# branches of up to 315 um read up to 261 ps of wire delay at FF, where the estimates had less
# than half, and gave the gated registers 276 ps of spread and the hold misses.
export FHR_CLOCK_REPEATER_UM = 70
export FHR_CLOCK_REPEATER = BUFx8_ASAP7_75t_SL
export FHR_CLOCK_REPEATER_HALO = 3
# The hooks choose their net by its arrival plus 0.3 ps a micron of branch: a BUFx8 stage of
# 70 um of M5 is about 13 ps of cell and 9 ps of wire.
export FHR_CLOCK_BRANCH_DELAY = 0.3
export FHR_PAD_BUFFER = BUFx2_ASAP7_75t_SL
export FHR_PAD_DELAY = 15
# Up to eight pad rounds on the global route; they end once a round changes nothing. With four,
# a trial tree step with the leaf hooks was still moving late pins when the last round came
# (87, 38, 19, then none, since the last round moves none), and left leaf buffers 15 to 47 ps
# late with no pad (whole tree 557.5 to 660.1 ps on the global route).
export FHR_PAD_ROUNDS = 8
# The stand-in root of the clock gates' tree stands this share of the way from the core's middle
# to the clk_core port (clock_pins.tcl)
export FHR_GATE_CLOCK = clk_core
export FHR_GATE_ROOT_SHIFT ?= 0
export FHR_SRAM_CLOCK_LEAD = 20
# The top's register tree is delayed until its median meets the partitions' registers
# (clock.tcl): their clk_core pins plus their insertion at SS, route-8's partition run reading
# 193.2 to 213.4 ps from the pin, about 204 ps at the median.
export FHR_PARTITION_CLOCK_PIN = clk_core
export FHR_PARTITION_CLOCK_LATENCY = 204
# The delay aims the top's median this far ahead of the partitions' registers, and pads on the
# global route bring the partitions' pins to it (clock.tcl). A trial that aimed at them read the
# top's registers 45 ps after the partitions' on the global route, since the hooks, pads and
# edits that follow load the register tree and add to it. On the clusters below the register
# tree grew about 113 ps from the estimate to the global route (route-15: 64 ps), so the margin is
# 75 ps: one delay buffer, the top's median at 592.9 ps on the global route. With 20 ps there
# were three and 646.3 ps; with none the partitions' registers stood 77 ps after the median.
export FHR_PARTITION_CLOCK_MARGIN = 75
# Tree edits after the tree (tree_edits.tcl): a partition clock pin further than 20 um from its
# driver gets a BUFx12 beside it, a register clock pin 25 um from an upper tree net's driver moves
# to a leaf net, registers more than 60 um from their leaf buffer get a leaf buffer of their own,
# and a port register later than 70% of the port skew limit after its clock's mean gets its clock
# gate moved up past delay buffers.
export FHR_PIN_REACH = 20
export FHR_LEAF_REACH = 60
# A leaf buffer further than 80 um from its driver hangs on the register tree through a hook
# (clock.tcl), as a branch longer than the repeater spacing would get repeaters.
export FHR_LEAF_DRIVER_REACH = 80
# Far hooks' buffers stand beside their net's driver, and several drivers stand together beside
# the trunks: route-10 had four BUFx12 within 5 um at (169.2, 208.4), where sign-off read the VDD
# drop at 1.75% against 1.5%. A far hook buffer within 6 um of another steps 6 um at a time along
# its branch until it has that room (clock.tcl), so that no two share one M5 strap interval.
export FHR_HOOK_SPREAD = 6
export FHR_PIN_BUFFER = BUFx12_ASAP7_75t_SL
export FHR_PIN_OFFSET = 1
export FHR_SINK_REACH = 25
export FHR_PORT_SKEW_SHARE = 0.7
# The partitions' tx_clk pins are balanced to the latest of them, and the top's tx_clk registers
# to that plus the partition's own tx_clk insertion as flat timing reads it at the slow corner
# (96 to 107 ps from the pin to its registers on route-4, against the mean of 143.8 ps from the
# port that its own sign-off run reads), with SLVT buffers like the tree's (tree_edits.tcl).
export FHR_PARTITION_LATENCY = tx_clk 100
export FHR_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
# SLVT tree buffers: LVT ones gave the partition 274 ps of clk_core insertion against its
# 250 ps share, SLVT 242 ps, with the same 20 ps of skew at the placement estimate.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Register clusters of up to 30 sinks within 60 um. Left to choose, the tree builder took clusters
# of 10 on the placement with the 16-pair insertion queue, and 150 leaf buffers stood over 80 um
# from their drivers (route-15: 24), which the tree step hooks far up the tree: the top's
# median came to 685.9 ps on the global route. With 30 and 60 there are 23.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
# Hold is repaired with 15 ps to spare: flat timing reads a partition's hold 4 to 6 ps worse than
# its own view, and the SRAM inputs carry their own 50 ps hold in Liberty.
export HOLD_SLACK_MARGIN = 15
# Paths from the partitions' outputs get 15 ps more (flow/lib/repair.tcl): route-10's scan path
# from u_lane3 into the extract FIFO, repaired to 15 ps, read -0.8 ps at FF in sign-off, since
# u_lane3's clock pin came earlier against the top on the routed layout than on the estimates.
export FHR_PARTITION_HOLD_EXTRA = 15
export FHR_PARTITION_HOLD_SETUP = 40
export FHR_PARTITION_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Slew is repaired to 20% under the limit: the closing ECO of the first routed top found 56 pins
# over the 320 ps limit on high-fanout nets whose wires the estimates before routing read short,
# and route-3, repaired to 15% under it, still had one scan net at 322.6 ps after routing.
export SLEW_MARGIN = 20
# Wires over 100 um are split whatever their estimate (flow/lib/repair.tcl). Route-5's two slew
# misses were single-load wires of 140 um from BUFx2, routed at 357 and 335 ps at SS; at 100 um
# the same driver comes to about 255 ps, 80% of the limit.
export FHR_MAX_WIRE_LENGTH = 100
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
