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

# LONG WIRES
# Where FHR_MAX_WIRE_LENGTH is set, repair_design also splits every wire longer than that many
# microns, whatever its estimated slew. Route-5's estimates before routing read two single-load
# wires of 140 um well under the slew limit, and the routed ones were 357 and 335 ps at SS. Run
# from the hooks ahead of both repair_design calls, since the stock helper takes no wire length.
if {[info exists ::env(FHR_MAX_WIRE_LENGTH)] && [info procs repair_design_helper] ne ""} {
  proc repair_design_helper {} {
    set arguments [list -verbose -max_wire_length $::env(FHR_MAX_WIRE_LENGTH)]
    foreach {variable option} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
      if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend arguments $option $::env($variable)
      }
    }
    if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
      lappend arguments -match_cell_footprint
    }
    log_cmd repair_design {*}$arguments
  }
}
