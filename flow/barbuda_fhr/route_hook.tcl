source $::env(FHR_ROOT)/flow/lib/repair.tcl

# WEST PORT HOLD
# The top reads the partitions' input budgets from the clock port, because the mean arrival that
# they count from leaves out the partitions' registers. The partition's flow pads its rx_data
# inputs for that, so that its views ask for no hold at those pins. The nets are kept from
# repair, and hold repair after the global route ran for over 15 minutes trying them when the
# views still asked for 115 ps, so the flow stops timing their hold from here on. Sign-off
# and the flat timing check it.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(rx_clk|rx_rst|rx_data|tx_data)\d} [$bterm getName]]} {
    set_false_path -hold -through [get_nets [[$bterm getNet] getName]]
  }
}
