include = "signoff/fhr_lane.limits.toml"
design = "designs/fhr_lane.json"

[files]
synth = "build/flow/fhr_lane/results/asap7/fhr_lane/base/1_2_yosys.v"
odb = "build/flow/fhr_lane/results/asap7/fhr_lane/base/6_final.odb"
gds = "build/flow/fhr_lane/results/asap7/fhr_lane/base/6_final.gds"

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
