source $::env(FHR_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set margin 1.0

# WEST EDGE, SERDES LANE
# The receive pins take the north half and the transmit pins the south half, in bit order,
# so that the top can run each lane straight in from its own ports.
set middle [expr {($die_top + $die_bottom) / 2.0}]
fhr_place_edge west [fhr_ports {rx_rst_n rx_clk rx_data*}] [expr {$die_top - $margin}] $middle
fhr_place_edge west [fhr_ports {tx_data*}] $middle [expr {$die_bottom + $margin}]

# EAST EDGE, TOP LEVEL
set east_pins [fhr_ports {
  rxb_valid rxb_mark rxb_lane* rxb_data*
  rxs_block_lock* rxs_am_lock* rxs_lane_id* rxs_bip_error*
  clk_core core_rst_n tx_clk tx_rst_n txb_start txs_underflow
  txb_ready txb_level* txb_valid txb_slot* txb_data*
  cfg_am_interval* cfg_lane_index*
  scan_mode scan_en scan_in* scan_out*
}]
fhr_place_edge east $east_pins [expr {$die_top - $margin}] [expr {$die_bottom + $margin}]

# Every port must have been placed by one of the lists above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 901 "port [$bterm getName] has no place on an edge"
  }
}
