# WEST PORTS
# The lane ports sit at the partitions' west pins, 1 um away across the strip outside the core,
# where no cell can stand. A buffer on these nets can only stand east of the partitions, and
# their wires then overflowed the global route going round them. The buffers are removed and
# the nets kept from repair, so each port wire ends at the partition's own input or output
# buffer. rx_rst0_n to rx_rst3_n also feed the top's consumer reset synchronizers, up to 300 um
# east and north of their ports, and keep the port buffers and repair that the placement steps
# gave them, as tx_rst_n does: unbuffered, route-7's reached its loads at 660 ps.
set block [ord::get_db_block]
set buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx_clk|rx_data|tx_data)\d} [$bterm getName]]} {
    continue
  }
  lappend port_nets $bterm
  set visit [list [$bterm getNet]]
  while {[llength $visit] > 0} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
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
foreach bterm $port_nets {
  set_dont_touch [get_nets [[$bterm getNet] getName]]
}
