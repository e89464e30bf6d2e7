# WEST PORTS
# The lane ports run straight into their partitions, which leave no room beside them and let the
# top cross them only on M7. Buffers on these nets stand east of the partitions, and their wires
# overflowed the global route crossing the partitions twice. They are removed and the nets kept
# from repair, so each port wire ends at the partition's own input or output buffer.
set block [ord::get_db_block]
set port_nets {}
set buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx_clk|rx_rst|rx_data|tx_data)\d} [$bterm getName]]} {
    continue
  }
  set visit [list [$bterm getNet]]
  while {[llength $visit] > 0} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    lappend port_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [lsearch -exact $buffers [$inst getName]] >= 0} {
        continue
      }
      lappend buffers [$inst getName]
      if {[$iterm isInputSignal]} {
        lappend visit [[$inst findITerm Y] getNet]
      } else {
        lappend visit [[$inst findITerm A] getNet]
      }
    }
  }
}
utl::info FLW 930 "[llength $buffers] buffers on the west port nets"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

foreach bterm [$block getBTerms] {
  if {[regexp {^(rx_clk|rx_rst|rx_data|tx_data)\d} [$bterm getName]]} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
