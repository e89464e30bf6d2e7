include = "signoff/barbuda_fhr.limits.toml"
design = "designs/barbuda_fhr.json"

[files]
synth = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/base/1_2_yosys.v"
odb = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/eco/6_final.odb"
gds = "build/flow/barbuda_fhr/results/asap7/barbuda_fhr/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barbuda_fhr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbuda_fhr.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fhr_lane"
lef = "build/flow/fhr_lane/views/fhr_lane.lef"
gds = "build/flow/fhr_lane/results/asap7/fhr_lane/eco/6_final.gds"
lib = { slow = "build/flow/fhr_lane/views/fhr_lane_slow.lib", typical = "build/flow/fhr_lane/views/fhr_lane_typical.lib", fast = "build/flow/fhr_lane/views/fhr_lane_fast.lib" }

# SCAN PORTS IN FUNCTIONAL MODE
# The chain ends keep the budget of their clock's interface: clk_core chains (4 to 7 and 12)
# 0.4 ns, clk_smp 2.0 ns, clk_reg 10 ns, the lane and tx_clk chains 1.24 ns.

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[12]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[12]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in[13]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[13]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.24]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.24]

# COVERAGE EXCLUSIONS
# Branch arms that no input at the ports can reach
[[coverage.exclude]]
module = "fhr_async_fifo"
text = ["rd_level <= (rd_fill == 4'd0) ? 4'd0 : rd_fill - 4'd1;"]
reason = "rd_empty and rd_fill are registered from the same synchronized write pointer, so a read, which needs rd_empty low, always finds rd_fill at 1 or more"

[[coverage.exclude]]
module = "fhr_extract_prb_align"
text = ["remaining <= opens ? sec_limit_less : remaining - 7'd1;"]
reason = "a PRB completes on the beat that opens a section only if that beat holds 28 bytes, and lx_count is at most 16"

[[coverage.exclude]]
module = "fhr_relay_delineate"
text = ["idx_after = fdata[0] ? idx_plus2 : idx_plus1;"]
reason = "this arm needs fdata[1] without fstart[0], and fdata[1] needs the frame open after block 0, so block 0 is a data block of the frame and fdata[0] is always set"

# SCAN
# The flow swaps every flop for a scan flop and stitches the chains after synthesis. The RTL
# reads no scan_in and ties scan_out low.
# The scan segments feed each partition's clk_core chain input (scan_in[1]) from top flops
# instead of from scan_in[4] to scan_in[7], as the RTL wires it. Inside the partition that pin
# reaches only the first scan flop's SI, which scan_en = 0 leaves unread, as the partition's own
# equivalence run shows; the functional comparison holds the four pins at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane0/scan_in[1]" = 0, "u_lane1/scan_in[1]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow, after synthesis, and the partitions' clk_core chains are fed through top flops"

# CROSSINGS
# Crossings inside the partitions are judged at their own level.
[[crossing]]
scheme = "synchroniser"
from = ["u_extract.g_antenna[*].u_fifo.rd_gray", "u_extract.g_antenna[*].u_fifo.wr_gray"]
reason = "Gray-coded readout FIFO pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.answer_toggle", "u_regs.request_toggle", "u_symbol_timer.toggle", "u_tx_control.restart_toggle"]
reason = "toggle handshakes: one bit changes per event, and the far side waits for it before the next"

[[crossing]]
scheme = "synchroniser"
from = ["u_symbol_timer.window", "u_txpath.tx_start_core"]
reason = "single-bit levels that stay for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.file_value", "u_regs.hold_we", "u_regs.hold_wdata", "u_regs.hold_addr"]
reason = "register access words, held until the toggle handshake has crossed and captured on its arrival"

[[crossing]]
scheme = "qualified"
from = ["u_extract.g_antenna[*].u_fifo.g_entry[*].entry"]
reason = "readout FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_control.u_tx_rst_at_core.meta_n", "u_tx_control.u_tx_rst_sync.meta_n", "u_tx_control.u_tx_rst_sync.sync_n"]
modes = ["func"]
reason = "taken at once and released through a reset synchronizer in each domain that it clears; the tx_clk one clears both stages at once, since tx_clk can stop in reset, and the clk_core one clears only its first stage"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_rst_sync.meta_n"]
modes = ["func"]
reason = "taken at once by the first stage of the clk_smp reset synchronizer and passed on at a clk_smp edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.meta_n"]
modes = ["func"]
reason = "taken at once by the first stage of the clk_reg reset synchronizer and passed on at a clk_reg edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta_n"]
modes = ["func"]
reason = "taken at once by the first stage of the clk_core reset synchronizer and passed on at a clk_core edge"

[[crossing]]
scheme = "reset"
from = ["top_core_rst_n", "u_reg_rst_sync.sync_n"]
to = ["u_regs.u_core_rst_at_reg.meta_n", "u_regs.u_reg_rst_at_core.meta_n"]
modes = ["func"]
reason = "each synchronized reset clears both halves of the register port's toggle handshake, the far half through the clear pin of that side's reset synchronizer, whose second stage passes it on at that side's clock edge"

[[crossing]]
scheme = "reset"
from = ["top_core_rst_n", "u_smp_rst_sync.sync_n"]
to = ["u_extract.g_antenna[*].u_fifo.u_wr_rst_at_rd.meta_n", "u_extract.g_antenna[*].u_fifo.u_rd_rst_at_wr.meta_n"]
modes = ["func"]
reason = "each synchronized reset clears the far half of the readout FIFOs only through the clear pin of a reset synchronizer's first stage on that side, whose second stage passes it on at that side's clock edge"

[[crossing]]
scheme = "reset"
from = ["top_core_rst_n", "u_smp_rst_sync.sync_n"]
to = ["u_extract.u_core_rst_sync.meta", "u_extract.u_smp_rst_sync.meta"]
modes = ["func"]
reason = "the readers on clk_core and the AXI4-Stream outputs on clk_smp see the other side's reset as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst*_n", "smp_rst_n"]
to = ["g_consumer_rst[*].u_sync.meta_n"]
modes = ["func"]
reason = "taken at once by the first stage of a clk_core reset synchronizer each, passed on at a clk_core edge, which tells the register block that the consumers of the static configuration are held; tx_rst_n's is the same two flops as u_tx_control.u_tx_rst_at_core, which synthesis keeps in its place, under the tx_rst_n entry above"

[[crossing]]
scheme = "static"
from = ["u_regs.cfg_win_close", "u_regs.cfg_win_open", "u_regs.cfg_am_interval"]
reason = "The register block writes or resets the marker interval only in clk_core cycles in which every rx and tx reset is seen asserted, and the window offsets only while smp_rst_n is, each seen through its own clk_core reset synchronizer. The hold ends two clk_core edges after the last release, before the consumers' own synchronizers let them run. make own-static checks the values from the register port."

[[crossing]]
scheme = "other"
from = ["u_tx_control.lane_reset_held_n", "u_tx_control.u_tx_rst_sync.sync_n", "rx_rst*_n", "lane_core_rst_n[*]"]
to = ["u_lane*.tx_rst_n", "u_lane*.rx_rst_n", "u_lane*.core_rst_n"]
modes = ["func"]
reason = "partition resets: each partition releases them through its own reset synchronizers, which its own crossing check judges"
