# WEST PORT HOLD
# The top reads the partitions' input budgets from the clock port, because the mean arrival that
# they count from leaves out the partitions' registers, so its hold figures on the west ports
# are about 115 ps worse than flat timing's. Their nets are kept from repair, and hold repair
# after the global route ran for over 15 minutes trying them. The flow stops timing their hold
# from here on; the flat timing checks it through the partitions' netlists.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(rx_clk|rx_rst|rx_data|tx_data)\d} [$bterm getName]]} {
    set_false_path -hold -through [get_nets [[$bterm getNet] getName]]
  }
}
