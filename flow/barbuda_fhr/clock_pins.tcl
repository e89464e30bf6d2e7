# SRAM AND CLOCK GATE CLOCK PINS
# The tree builder puts SRAMs and clock gates on the macro tree with the partitions. SRAMs were
# then clocked up to 200 ps away from their flops, and the macro tree spread over the whole die
# to reach the 48 clock gates, so the register tree took 120 ps of delay buffers to match it.
# The SRAM clock pins are taken off before the tree is built. The clock gates move to a stand-in
# root with a clock of its own, so that the tree builder grows and balances one tree over them
# and the trees behind them. clock.tcl then hangs each SRAM, and the stand-in root, on the
# register tree at the arrival that it needs. That runs in a session of its own, because edits
# to nets that the tree builder made earlier in a session leave the parasitics estimate
# inconsistent (EST-0104). The pins and their clock nets are listed for it in 4_0_clock_pins.txt.
set block [ord::get_db_block]
set listing [open $::env(RESULTS_DIR)/4_0_clock_pins.txt w]
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
  } elseif {[string match ICG* $master]} {
    set pin [$inst findITerm CLK]
    lappend gate_pins $pin
  } else {
    continue
  }
  puts $listing [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}

close $listing

# Stand-in root for the clock gates, FHR_GATE_ROOT_SHIFT of the way from the middle of the core
# to the gates' clock port. The clock is defined on a source buffer ahead of it, because the
# tree builder may clone the root, and a clone of a root with the clock on its own output would
# carry none.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set shift [expr {[info exists ::env(FHR_GATE_ROOT_SHIFT)] ? $::env(FHR_GATE_ROOT_SHIFT) : 0.0}]
if {$shift > 0} {
  set port [$block findBTerm $::env(FHR_GATE_CLOCK)]
  lassign [$port getFirstPinLocation] found port_x port_y
  set middle_x [expr {round($middle_x + $shift * ($port_x - $middle_x))}]
  set middle_y [expr {round($middle_y + $shift * ($port_y - $middle_y))}]
}
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set source [odb::dbInst_create $block $buffer fhr_gate_source]
set root [odb::dbInst_create $block $buffer fhr_gate_root]
foreach inst [list $source $root] {
  $inst setLocation $middle_x $middle_y
  $inst setPlacementStatus PLACED
}
set source_net [odb::dbNet_create $block fhr_gate_source_net]
set root_net [odb::dbNet_create $block fhr_gate_root_net]
[$source findITerm Y] connect $source_net
[$root findITerm A] connect $source_net
[$root findITerm Y] connect $root_net
foreach pin $gate_pins {
  $pin connect $root_net
}
global_connect
create_clock -name fhr_gate_source -period 1000.0 [get_pins fhr_gate_source/Y]
