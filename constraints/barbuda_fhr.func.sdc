set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 1000.0 [get_ports clk_core]
create_clock -name rx_clk0 -period 3102.6 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 3102.6 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 3102.6 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 3102.6 [get_ports rx_clk3]
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]
create_clock -name clk_smp -period 4069.0 [get_ports clk_smp]
create_clock -name clk_reg -period 20000.0 [get_ports clk_reg]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 93.1 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -setup 122.1 [get_clocks clk_smp]
set_clock_uncertainty -setup 600.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]

# MODE
# Functional operation holds both scan controls low. Shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The hand-off views are written without driving cells, because the timing model would count
# the driver into every arc. fhr_abstract_views is set only by that step.
if {![info exists ::fhr_abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports rx_data*]
}
set_load 6.0 [all_outputs]
set_load 4.0 [get_ports tx_data*]

source /opt/signoff/sdc.tcl

# RX_CLK0 TO RX_CLK3, WEST EDGE
foreach lane {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx_outside -max 1240.0 [get_ports rx_data$lane*]
  set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_data$lane*]
}

# TX_CLK, WEST EDGE
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1240.0 [get_ports tx_data*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports tx_data*]

# CLK_SMP, EAST EDGE
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -max 2000.0 [get_ports m_axis*_tready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports m_axis*_tready]
set_output_delay {*}$smp_outside -max 2000.0 [get_ports {m_axis*_tdata* m_axis*_tvalid m_axis*_tlast}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {m_axis*_tdata* m_axis*_tvalid m_axis*_tlast}]

# CLK_REG, NORTH EDGE
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 10000.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 10000.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# CROSSINGS
# The readout FIFOs and the symbol strobe cross between clk_core and clk_smp, the register
# handshake between clk_core and clk_reg, and the transmit start and restart between clk_core
# and tx_clk. Each path runs from a register of one domain to the first stage of an fhr_sync
# chain, or from FIFO storage through the read multiplexer, and is bounded at 1 ns with the
# clock latency left out and no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]

# core_rst_n of each partition also clears the core half of its RX FIFOs through a reset
# synchronizer on rx_clk, which the partition view shows as a check against rx_clk.
foreach lane {0 1 2 3} {
  set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$lane]
}

# RESETS
# Every reset port is asynchronous and is synchronised in its own domain. Each is bounded from
# its port like a crossing, so that the recovery paths keep a limit.
set resets [get_ports {core_rst_n smp_rst_n reg_rst_n tx_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# rx_rst0_n to rx_rst3_n are synchronised inside their partitions, whose views turn that
# recovery check into a setup check against rx_clk. The timer counts such a check as
# unconstrained unless the port has a clock, so each port takes its lane clock at 0 ps. The
# set_max_delay from the port still sets the bound.
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock rx_clk$lane [get_ports rx_rst${lane}_n]
}
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]

# The receive resets also reach a clk_core reset synchronizer each in the top, which holds the
# static configuration. Removal there is not checked, as for the other reset ports.
set_false_path -hold -from [get_ports {rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}] -to [get_clocks clk_core]

# STATIC CONFIGURATION
# cfg_am_interval changes only while the receive and transmit resets are asserted, and its
# partition pins have no clock. It is bounded at those pins like an asynchronous input, with no
# hold check.
set_max_delay 1000.0 -ignore_clock_latency -to [get_pins u_lane*/cfg_am_interval*]
set_false_path -hold -to [get_pins u_lane*/cfg_am_interval*]

# The window offsets are written on clk_core and read on clk_smp only while smp_rst_n is
# asserted. They need no exception of their own, because the clk_core to clk_smp bound above
# already covers them. The MAC registers and the eAxC table are read on clk_core and are timed as
# ordinary single-cycle paths.

# SCAN PORTS
# The scan ports are idle in functional operation. Each chain end takes the budget of the
# interface of its clock, so that the ends stay timed. Shift mode times them at 3 ns.
set core_outside [at_mean_arrival clk_core]
foreach {bits outside budget} [list \
    {0} [at_mean_arrival rx_clk0] 1240.0 {1} [at_mean_arrival rx_clk1] 1240.0 \
    {2} [at_mean_arrival rx_clk2] 1240.0 {3} [at_mean_arrival rx_clk3] 1240.0 \
    {4 5 6 7 12} $core_outside 400.0 {8 9 10 11 15} $tx_outside 1240.0 \
    {13} $smp_outside 2000.0 {14} $reg_outside 10000.0] {
  foreach bit $bits {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}
