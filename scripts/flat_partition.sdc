# PARTITION CROSSINGS
# The RX FIFO pointers and lane status cross from each lane clock into clk_core inside the
# partition. The top's SDC sees the partition as a view and cannot name these paths, so the
# flat sessions add the partition's own bound for each copy: 1 ns with the clock latency left
# out, and no hold check.
foreach lane {0 1 2 3} {
  set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
}

# STATIC CONFIGURATION
# The top bounds cfg_am_interval at the partition pins and the partition bounds it from its own
# ports, 1 ns each. Flat, one path runs through both, so it takes their sum and no hold check.
set_max_delay 2000.0 -ignore_clock_latency -through [get_pins u_lane*/cfg_am_interval*]
set_false_path -hold -through [get_pins u_lane*/cfg_am_interval*]

# RECEIVE RESETS
# The partition takes rx_rst_n asynchronously into its reset synchronizers and checks no hold
# from it. Each top port feeds one copy.
foreach lane {0 1 2 3} {
  set_false_path -hold -from [get_ports rx_rst${lane}_n]
}
