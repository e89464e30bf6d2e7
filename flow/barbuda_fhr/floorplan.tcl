source $::env(FHR_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# KEEP-OUT
# 30 x 40 um on the west edge at mid-height, for the SerDes transmit PLL and its supply. It holds
# no cells, no rows, no signal wires and no straps.
set keepout_width 30.0
set keepout_height 40.0
set keepout_bottom [expr {$die_top / 2.0 - $keepout_height / 2.0}]
set keepout_top [expr {$keepout_bottom + $keepout_height}]
set keepout [list 0 $keepout_bottom $keepout_width $keepout_top]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# Rows that cross the keep-out start again at its east edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box yMin] >= [lindex $keepout_dbu 3]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set x_end [$box xMax]
  set x_start [expr {round([snap [expr {$keepout_width + 1.0}] $site_width $core_left] * $dbu)}]
  set sites [expr {($x_end - $x_start) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites [$site getWidth]
}

# LANE PARTITIONS
# Lanes 0 and 1 above the keep-out and 2 and 3 below, in lane order from north to south, against
# the core's west edge. The channels are planned at 6 um.
set lanes [macros_of fhr_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set channel 6.0
set clearance 2.7
set lane_x [snap $core_left $site_width $core_left]
set lane_y [list \
  [expr {$core_top - $lane_height}] \
  [expr {$core_top - 2 * $lane_height - $channel}] \
  [expr {$keepout_bottom - $clearance - $lane_height}] \
  [expr {$keepout_bottom - $clearance - 2 * $lane_height - $channel}]]
foreach lane $lanes y $lane_y {
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0
}

# DESKEW PAIRS
# Each pair of 256x34 SRAMs stands east of its partition, centred on it, with its pins (west
# side in R0) facing the partition. The 8 um channel takes the deskew write logic. The two
# SRAMs of a pair stand 1.08 um apart, because the upper one's lowest pin sat at the lower one's
# edge and its wire broke the M4 spacing to that SRAM's obstruction.
set deskew_channel 8.0
set deskew_gap 1.08
set deskew_x [snap [expr {$lane_x + $lane_width + $deskew_channel}] $site_width $core_left]
foreach ram [macros_of fakeram7_256x34] {
  regexp {g_pair\\?\[(\d)} [$ram getName] -> pair
  set height [expr {[[$ram getMaster] getHeight] / double($dbu)}]
  set lane_middle [expr {[lindex $lane_y $pair] + $lane_height / 2.0}]
  set pair_height [expr {2 * $height + $deskew_gap}]
  set pair_bottom [expr {min(max($lane_middle - $pair_height / 2.0, $core_bottom), $core_top - $pair_height)}]
  set pair_bottom [expr {$core_bottom + floor(($pair_bottom - $core_bottom) / $row_height) * $row_height}]
  if {[string match *u_sram_low* [$ram getName]]} {
    set y $pair_bottom
  } else {
    set y [expr {$pair_bottom + $height + $deskew_gap}]
  }
  place_macro -macro_name [$ram getName] -location [list $deskew_x $y] -orientation R0
}

# GRID
# One column of four 256x128 SRAMs per antenna, in two facing pairs. Antennas 0 and 2 are
# mirrored (MY) so that their pins face east, into the channel they share with antennas 1 and 3.
# The channel between a pair takes the grid write and read-and-clear logic, and the east margin
# the readout FIFOs and AXI registers. The backs of the two pairs stand only the row halos apart,
# because rows narrower than the strap pitch were left without a VSS strap.
set grid_channel 14.0
set pair_gap 4.0
set east_margin 10.0
set grid_rams [macros_of fakeram_256x128]
set ram_width [expr {[[[lindex $grid_rams 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $grid_rams 0] getMaster] getHeight] / double($dbu)}]
set grid_width [expr {4 * $ram_width + 2 * $grid_channel + $pair_gap}]
set grid_x [expr {$die_right - $east_margin - $grid_width}]
set column_x [list \
  $grid_x \
  [expr {$grid_x + $ram_width + $grid_channel}] \
  [expr {$grid_x + 2 * $ram_width + $grid_channel + $pair_gap}] \
  [expr {$grid_x + 3 * $ram_width + 2 * $grid_channel + $pair_gap}]]
set ram_gap 3.0
set stack_height [expr {4 * $ram_height + 3 * $ram_gap}]
set stack_top [expr {($core_top + $core_bottom + $stack_height) / 2.0}]
foreach ram $grid_rams {
  regexp {g_antenna\\?\[(\d).*g_buffer\\?\[(\d).*g_bank\\?\[(\d)} [$ram getName] -> antenna buffer bank
  set slot [expr {2 * $buffer + $bank}]
  set x [snap [lindex $column_x $antenna] $site_width $core_left]
  set y [snap [expr {$stack_top - ($slot + 1) * $ram_height - $slot * $ram_gap}] $row_height $core_bottom]
  set orient [expr {$antenna % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient
}

# WEST PINS
# Each lane port sits level with the partition pin it feeds, so the wire runs straight in.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(rx_clk|rx_rst|rx_data|tx_data)\d} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $lane_master} {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
    }
  }
}

# tx_clk and tx_rst_n enter just south of the keep-out, so the tx tree root stands east of it,
# level with the middle of the lane column.
fhr_place_edge west {tx_clk tx_rst_n} [expr {$keepout_bottom - 0.5}] [expr {$keepout_bottom - 2.0}]

# EAST PINS
# The AXI4-Stream ports in antenna order from north to south, each beside its readout.
set east_top [expr {$core_top - 1.0}]
set east_step [expr {($core_top - $core_bottom - 2.0) / 4.0}]
foreach antenna {0 1 2 3} {
  set names [fhr_ports [list m_axis${antenna}_tvalid m_axis${antenna}_tlast m_axis${antenna}_tready m_axis${antenna}_tdata*]]
  set north [expr {$east_top - $antenna * $east_step}]
  fhr_place_edge east $names $north [expr {$north - $east_step}]
}

# NORTH PINS
# Clocks and resets, the register port and the scan ports, east of the lane column.
set north_pins [fhr_ports {
  clk_reg reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
  clk_core core_rst_n clk_smp smp_rst_n
  scan_mode scan_en scan_in* scan_out*
}]
fhr_place_row north $north_pins [expr {$lane_x + $lane_width + 2.0}] [expr {$die_right - 2.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 901 "port [$bterm getName] has no place on an edge"
  }
}
