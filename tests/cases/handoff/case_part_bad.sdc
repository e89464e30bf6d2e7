set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_b -period 1000.0 [get_ports clk_b]
create_clock -name clk_a -period 3000.0 [get_ports clk_a]
set_clock_uncertainty -setup 30.0 [get_clocks clk_b]
set_clock_uncertainty -setup 90.0 [get_clocks clk_a]
set_clock_uncertainty -hold 10.0 [all_clocks]
set_propagated_clock [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]
set_input_delay -clock clk_b -max 200.0 [get_ports d_in]
set_input_delay -clock clk_b -min 100.0 [get_ports d_in]
set_output_delay -clock clk_b -max 200.0 [all_outputs]
set_output_delay -clock clk_b -min 0.0 [all_outputs]

# CROSSINGS
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]

# BAD CASE
# d_late is no port of case_part
set_input_delay -clock clk_b -max 200.0 [get_ports d_late]
