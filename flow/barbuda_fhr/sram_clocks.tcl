# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops that they talk to. Their clock pins are taken off before the tree is built, and
# clock.tcl hangs each one on the register tree next to it afterwards.
set ::fhr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::fhr_sram_clocks $inst [$clock_pin getNet]
  $clock_pin disconnect
}
