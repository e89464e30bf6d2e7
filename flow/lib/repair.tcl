# TIMING AFTER THE TREE
# The port budgets count from the mean arrival at the registers, so the SDC is read again once
# the tree exists and every input and output delay gets its reference pin.
proc fhr_repair_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FHR_SDC)
  estimate_parasitics -placement
  repair_timing_helper

  # Functional mode holds scan_en low, which hides the chain paths. Their hold is repaired with
  # scan_en high and scan_mode left free, because a clock gate whose SE is held high passes no
  # edge in the timer and its registers would go unrepaired. Then functional mode is restored.
  foreach value {1 0} {
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis $value [get_ports scan_en]
    if {!$value} {
      set_case_analysis 0 [get_ports scan_mode]
    }
    if {$value} {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    }
  }

  # Hold buffers crowd the SRAM pin edges, so they may move further than the default allows
  if {[catch {detailed_placement -max_displacement {200 40}} message]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
  }
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
