set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 1000.0 [get_ports clk_core]
create_clock -name rx_clk -period 3102.6 [get_ports rx_clk]
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 93.1 [get_clocks rx_clk]
set_clock_uncertainty -setup 93.1 [get_clocks tx_clk]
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
# Functional operation holds both scan controls low. Shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The partition views are written without driving cells, because the timing model would count
# the driver into every arc. fhr_abstract_views is set only by that step.
if {![info exists ::fhr_abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports rx_data*]
}
set_load 6.0 [all_outputs]
set_load 4.0 [get_ports tx_data*]

source /opt/signoff/sdc.tcl

# HAND-OFF MARGINS
# The partition's own flow sets FHR_HANDOFF_MARGINS and holds three interface paths to more
# than the budgets below; sign-off and the views read this file without it.
# - rx_data hold counts from the rx_clk port's edge, not from the registers' mean arrival, so
#   that the view asks for no hold time at the rx_data pins. The top has no rx_clk register of
#   its own and counts the same budget from the port.
# - The clk_core inputs keep 30 ps more hold, and scan_in[1] 30 ps more setup: flat timing
#   through both netlists read the partition's clock up to about 30 ps later than its view.
set handoff [expr {[info exists ::env(FHR_HANDOFF_MARGINS)] && $::env(FHR_HANDOFF_MARGINS)}]
set core_margin [expr {$handoff ? 30.0 : 0.0}]

# RX_CLK INTERFACE, WEST EDGE
set rx_outside [at_mean_arrival rx_clk]
if {$handoff} {
  # Both bounds from the port: the late one adds the partition's 250 ps insertion budget
  set_input_delay -clock rx_clk -max 1490.0 [get_ports rx_data*]
  set_input_delay -clock rx_clk -min 0.0 [get_ports rx_data*]
} else {
  set_input_delay {*}$rx_outside -max 1240.0 [get_ports rx_data*]
  set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_data*]
}

# TX_CLK INTERFACE, WEST EDGE
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1240.0 [get_ports tx_data*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports tx_data*]

# TX_CLK INTERFACE, EAST EDGE
# tx_rst_n and txb_start leave the same pipeline flops of the top in every lane. tx_rst_n also
# clears the core half of the TX FIFOs, a crossing bounded at 1 ns from the port, so its
# outside share is kept to 400 ps like every other east-edge port.
set_input_delay {*}$tx_outside -max 400.0 [get_ports {tx_rst_n txb_start}]
set_input_delay {*}$tx_outside -min 0.0 [get_ports {tx_rst_n txb_start}]
set_output_delay {*}$tx_outside -max 400.0 [get_ports txs_underflow]
set_output_delay {*}$tx_outside -min 0.0 [get_ports txs_underflow]

# CLK_CORE INTERFACE, EAST EDGE
# The top registers both sides of every block stream, so the outside needs only 400 ps of the cycle.
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {core_rst_n txb_data* txb_slot* txb_valid}]
set core_outputs [get_ports {rxb_* txb_level* txb_ready rxs_*}]
set_input_delay {*}$core_outside -max 400.0 $core_inputs
set_input_delay {*}$core_outside -min [expr {-$core_margin}] $core_inputs
set_output_delay {*}$core_outside -max 400.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# CROSSINGS
# Each FIFO pointer leaves its register in Gray code and enters the other domain at the first
# stage of an fhr_sync chain. The data words are held in write-clock registers and read through
# the head multiplexer on the read clock, at least two read cycles after the pointer that covers
# them. Lane status crosses the same way through fhr_sync. All of these are bounded at 1 ns,
# with the clock latency left out, and have no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]

# RESETS
# rx_rst_n is asynchronous and meets only the clear pins of the receive reset synchronizers.
# It is bounded like a crossing so that its recovery path keeps a limit.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# core_rst_n and tx_rst_n are synchronous at this boundary, but each also clears the far half of
# its FIFOs through a reset synchronizer in the other domain. Those paths are asynchronous.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks {rx_clk tx_clk}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks {rx_clk tx_clk}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports tx_rst_n] -to [get_clocks clk_core]

# STATIC CONFIGURATION
# cfg_am_interval is written only while the receive and transmit halves are in reset, and
# cfg_lane_index is tied at the top. Neither has a clock, so both are bounded like asynchronous
# inputs and carry no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {cfg_am_interval* cfg_lane_index*}]
set_false_path -hold -from [get_ports {cfg_am_interval* cfg_lane_index*}]

# SCAN PORTS
# The scan ports are idle in functional operation. Each chain end takes the budget of the
# interface of its clock, so that the ends stay timed. Shift mode times them at 3 ns.
set_input_delay {*}$rx_outside -max 1240.0 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 1240.0 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max [expr {400.0 + $core_margin}] [get_ports {scan_in[1]}]
set_input_delay {*}$core_outside -min [expr {-$core_margin}] [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 400.0 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1]}]
set_input_delay {*}$tx_outside -max 1240.0 [get_ports {scan_in[2]}]
set_input_delay {*}$tx_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$tx_outside -max 1240.0 [get_ports {scan_out[2]}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {scan_out[2]}]
