# PARTITION CROSSINGS
# The RX FIFO pointers and lane status cross from each lane clock into clk_core inside the
# partition. The top's SDC sees the partition as a view and cannot name these paths, so the
# flat sessions add the partition's own bound for each copy: 1 ns with the clock latency left
# out, and no hold check.
foreach lane {0 1 2 3} {
  set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
}
