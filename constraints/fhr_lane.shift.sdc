set_units -time ps -capacitance fF

# CLOCKS
# The tester drives every clock port at 100 MHz during shift.
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name rx_clk -period 10000.0 [get_ports rx_clk]
create_clock -name tx_clk -period 10000.0 [get_ports tx_clk]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode bypasses the reset synchronizers, forces the clock gates on and selects scan data.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts, so that no chain is cleared.
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n tx_rst_n}]

# DRIVERS AND LOADS
if {![info exists ::fhr_abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 6.0 [all_outputs]

source /opt/signoff/sdc.tcl

# RX_CLK PORTS AND CHAIN 0
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data* scan_in[0]}]
set rx_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$rx_outside -max 3000.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set_output_delay {*}$rx_outside -max 3000.0 $rx_outputs
set_output_delay {*}$rx_outside -min 0.0 $rx_outputs

# CLK_CORE PORTS AND CHAIN 1
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {txb_data* txb_slot* txb_valid scan_in[1]}]
set core_outputs [get_ports {rxb_* txb_level* txb_ready rxs_* scan_out[1]}]
set_input_delay {*}$core_outside -max 3000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3000.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# TX_CLK PORTS AND CHAIN 2
set tx_outside [at_mean_arrival tx_clk]
set tx_inputs [get_ports {txb_start scan_in[2]}]
set tx_outputs [get_ports {tx_data* txs_underflow scan_out[2]}]
set_input_delay {*}$tx_outside -max 3000.0 $tx_inputs
set_input_delay {*}$tx_outside -min 0.0 $tx_inputs
set_output_delay {*}$tx_outside -max 3000.0 $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs

# CROSSINGS
# No chain crosses a domain. The functional crossings between the FIFO halves and the status
# synchronizers stay bounded as in functional mode, because the tester clocks are not related
# by any phase that the design relies on.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]

# STATIC CONFIGURATION
# As in functional mode, the configuration inputs have no clock and are bounded like
# asynchronous inputs.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {cfg_am_interval* cfg_lane_index*}]
set_false_path -hold -from [get_ports {cfg_am_interval* cfg_lane_index*}]
