source $::env(FHR_ROOT)/flow/lib/scan.tcl
source $::env(FHR_ROOT)/flow/lib/checks.tcl

# CLOCK GATE FLAVOUR
# The wrapper instantiates the RVT gate, but the tree is built of LVT buffers. With RVT gates a
# tree balanced at the slow corner reached the gated registers 26 ps before the free ones at the
# fast corner. The gates are moved to the LVT flavour of the same cell, so that every branch is
# built from one threshold flavour.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} [$master getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
  }
}

fhr_scan_replace
fhr_check_sdc $::env(FHR_SDC)
