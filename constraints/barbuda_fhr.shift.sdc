set_units -time ps -capacitance fF

# CLOCKS
# The tester drives every clock port at 100 MHz during shift.
foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk clk_smp clk_reg} {
  create_clock -name $clock -period 10000.0 [get_ports $clock]
}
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

# The SRAMs have only a typical view, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]

# MODE
# Shift mode bypasses the reset synchronizers, forces the clock gates on and selects scan data.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts, so that no chain is cleared.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n reg_rst_n tx_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 6.0 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS AND CHAINS BY CLOCK
# Chains 0 to 3 belong to rx_clk0 to rx_clk3, 4 to 7 and 12 to clk_core, 8 to 11 and 15 to
# tx_clk, 13 to clk_smp and 14 to clk_reg.
set port_groups [dict create]
foreach lane {0 1 2 3} {
  dict set port_groups rx_clk$lane inputs [list rx_data$lane* "scan_in\[$lane\]"]
  dict set port_groups rx_clk$lane outputs [list "scan_out\[$lane\]"]
}
dict set port_groups clk_core inputs {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[12]}
dict set port_groups clk_core outputs {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[12]}
dict set port_groups tx_clk inputs {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[15]}
dict set port_groups tx_clk outputs {tx_data* scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[15]}
dict set port_groups clk_smp inputs {m_axis*_tready scan_in[13]}
dict set port_groups clk_smp outputs {m_axis*_tdata* m_axis*_tvalid m_axis*_tlast scan_out[13]}
dict set port_groups clk_reg inputs {reg_req reg_we reg_addr* reg_wdata* scan_in[14]}
dict set port_groups clk_reg outputs {reg_ack reg_rdata* scan_out[14]}

dict for {clock groups} $port_groups {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports [dict get $groups inputs]]
  set outputs [get_ports [dict get $groups outputs]]
  set_input_delay {*}$outside -max 3000.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 3000.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

# CROSSINGS
# No chain crosses a domain. The functional crossings stay bounded as in functional mode,
# because the tester clocks are not related by any phase that the design relies on.
foreach {from to} {
  clk_core clk_smp clk_smp clk_core clk_core clk_reg clk_reg clk_core clk_core tx_clk tx_clk clk_core
  clk_core rx_clk0 clk_core rx_clk1 clk_core rx_clk2 clk_core rx_clk3
} {
  set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# STATIC CONFIGURATION
# cfg_am_interval is written only while the partitions are in reset and its partition pins have
# no clock, so it is bounded at the pins as in functional mode.
set_max_delay 1000.0 -ignore_clock_latency -to [get_pins u_lane*/cfg_am_interval*]
set_false_path -hold -to [get_pins u_lane*/cfg_am_interval*]
