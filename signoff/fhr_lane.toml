include = "signoff/fhr_lane.limits.toml"
design = "designs/fhr_lane.json"

[files]
synth = "build/flow/fhr_lane/results/asap7/fhr_lane/base/1_2_yosys.v"
odb = "build/flow/fhr_lane/results/asap7/fhr_lane/eco/6_final.odb"
gds = "build/flow/fhr_lane/results/asap7/fhr_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_lane.shift.sdc"]

# The top's bench around the partition holds these macros
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS OF THE PARTITION
# West ports follow the lane budget of the specification. East ports share each clk_core cycle
# with the top: 0.4 ns here, the rest in the top's deskew and distribution registers.
[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.24]
output_ns = [0.0, 1.24]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 1.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 1.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "txb_start"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "txs_underflow"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "txb_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rx*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# COVERAGE EXCLUSIONS
# Branch arms that no input at the ports can reach
[[coverage.exclude]]
module = "fhr_async_fifo"
text = ["rd_level <= (rd_fill == 4'd0) ? 4'd0 : rd_fill - 4'd1;"]
reason = "rd_empty and rd_fill are registered from the same synchronized write pointer, so a read, which needs rd_empty low, always finds rd_fill at 1 or more"

# SCAN
# The flow swaps every flop for a scan flop and stitches the chains after synthesis. The RTL
# reads no scan_in and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow, after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_rx[*].u_fifo.rd_gray", "g_rx[*].u_fifo.wr_gray", "g_tx[*].u_fifo.rd_gray", "g_tx[*].u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_rx[*].u_slot.u_block_lock.locked", "g_rx[*].u_slot.u_marker_lock.am_lock", "g_rx[*].u_slot.u_marker_lock.lane", "g_rx[*].u_slot.u_marker_lock.bip_toggle"]
reason = "lock levels and the lane number change at most once a marker interval and are read as status; BIP errors cross as a toggle and are counted on clk_core"

[[crossing]]
scheme = "qualified"
from = ["g_rx[*].u_fifo.g_entry[*].entry", "g_tx[*].u_fifo.g_entry[*].entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.meta_n", "u_rx_reset.sync_n"]
modes = ["func"]
reason = "the SerDes reset is asserted at once and released through the receive side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["g_tx[*].u_fifo.u_rd_rst_at_wr.meta_n"]
modes = ["func"]
reason = "the transmit reset reaches the core side of each TX FIFO only through the clear pin of a reset synchronizer's first stage, and the second stage passes it on at a clk_core edge; synthesis shares these flops with u_tx_reset_core, which holds txb_ready"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_rx[*].u_fifo.u_rd_rst_at_wr.meta_n", "g_tx[*].u_fifo.u_wr_rst_at_rd.meta_n"]
modes = ["func"]
reason = "the core reset reaches the lane-clock side of each FIFO only through the clear pin of a reset synchronizer's first stage, and the second stage passes it on at a lane clock edge"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.sync_n"]
to = ["g_rx[*].u_fifo.u_wr_rst_at_rd.meta_n"]
modes = ["func"]
reason = "the synchronized receive reset reaches clk_core only through the clear pin of a reset synchronizer's first stage, which synthesis shares among the lane status (u_status.u_rx_reset) and the core sides of the five RX FIFOs and keeps under one FIFO's name; its second stage clears them at a clk_core edge"

[[crossing]]
scheme = "static"
from = ["cfg_am_interval", "cfg_lane_index"]
reason = "written by the register file only while the partition's receive side is held in reset"
