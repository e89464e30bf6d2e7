# HOLD FROM THE PARTITIONS
# Where FHR_PARTITION_HOLD_EXTRA is set (the top), paths launched from a partition's outputs get
# that many ps of hold beyond HOLD_SLACK_MARGIN. A partition's clock arrival moved against the
# top's registers from the estimates to the routed layout: route-10's u_lane3 came 16 ps earlier
# against the other partitions on the routed layout than on the global route, and its scan path
# into the top's extract FIFO, repaired to 15 ps here, read -0.8 ps at FF in sign-off. The timer
# repairs every endpoint to one margin, so each endpoint that such a path reaches with less than
# the larger margin, and with setup slack of at least FHR_PARTITION_HOLD_SETUP ps, gets a buffer
# (FHR_PARTITION_HOLD_BUFFER) ahead of its pin, a round at a time.
proc fhr_partition_hold {} {
  if {![info exists ::env(FHR_PARTITION_HOLD_EXTRA)]} {
    return
  }
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(FHR_PARTITION_HOLD_EXTRA)}]
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $outputs]} {
    utl::error FLW 930 "FHR_PARTITION_HOLD_EXTRA is set, but the design has no partition outputs"
  }
  set master [[ord::get_db] findMaster $::env(FHR_PARTITION_HOLD_BUFFER)]
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -through $outputs -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1]
    # The paths go stale once a pin's slack is asked for, so their endpoints are read first
    set ends {}
    foreach path $paths {
      lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    set endpoints {}
    set worst ""
    foreach {pin slack} $ends {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[get_cells -quiet -of_objects $pin] eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $::env(FHR_PARTITION_HOLD_SETUP)} {
        continue
      }
      lappend endpoints $pin
    }
    if {$worst ne ""} {
      puts [format "partition hold round %d: %d endpoints under %.1f ps, worst %.1f ps, %d buffered" \
              $round [expr {[llength $ends] / 2}] $margin $worst [llength $endpoints]]
    }
    if {![llength $endpoints]} {
      break
    }
    # Built in the database as the clock pads are (insert_buffer stopped on signal 11 in a trial)
    foreach pin [lsort -unique $endpoints] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      incr total
      set buffer [odb::dbInst_create $block $master fhr_phold_$total]
      set net [odb::dbNet_create $block fhr_phold_net_$total]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
    }
    global_connect
    estimate_parasitics -placement
  }
  puts "partition hold: $total buffers on paths from the partitions' outputs"
}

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
    fhr_partition_hold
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
