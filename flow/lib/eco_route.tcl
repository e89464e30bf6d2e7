# Routed closing ECO of the top, ahead of the threshold swaps (eco.tcl). The first round, on the
# final step's extraction, gives each partition clock pin at the end of a long top wire a buffer
# of its own, hangs a register clock pin that stands on an upper tree net on a leaf net of its
# own branch, takes a clock gate that brings a port register over the port skew limit past delay
# buffers of its branch, and mends slew, setup and hold by repair. A second round repairs setup
# and hold on the first round's own extraction where they miss by more than swaps can mend. In
# each round new and resized cells are legalised with every other cell locked, the nets whose
# pins changed lose their wires, and the router routes them again. A net that the router finds
# without pin access (DRT-1231) loses its wires too, and the router runs again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
if {[info exists ::env(FHR_ECO_TIMING_TCL)]} {
  source $::env(FHR_ECO_TIMING_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# One set of extraction rules serves both corners. Nets that the ECO adds have none until the
# final extraction, so the repairs keep margins.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_start.spef
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fhr_report {label} {
  puts "ECO $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

# Each instance's master and place, and each signal net's pins, before any change
proc fhr_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $insts
}

proc fhr_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc fhr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fhr_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc fhr_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc fhr_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Leaf nets below a clock net: nets whose loads are all register clock pins, tree buffers with
# no load (the tree's dummy loads) aside
proc fhr_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set registers 0
    set others 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[fhr_is_register $inst]} {
        incr registers
      } elseif {[fhr_is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          lappend below [$output getNet]
        }
      } else {
        incr others
      }
    }
    lappend pending {*}$below
    if {$current ne $net && $registers && ![llength $below] && !$others} {
      lappend leaves $current
    }
  }
  return $leaves
}

# A round begins with a record of every cell's master and place and every net's pins
proc fhr_begin_round {} {
  set ::before_insts [fhr_snapshot]
  set ::before_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set ::before_nets [$net getName] [fhr_net_pins $net]
  }
  global_route -start_incremental
}

# A round ends by legalising the new and resized cells alone, taking the wires off every net
# whose pins changed or moved, and routing those nets again. It returns the number of nets.
proc fhr_end_round {label} {
  set block [ord::get_db_block]
  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] &&
        [lindex [dict get $::before_insts $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
      }
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed_insts {}
  dict for {name record} [fhr_snapshot] {
    if {![dict exists $::before_insts $name] || [dict get $::before_insts $name] ne $record} {
      lappend changed_insts $name
    }
  }
  # Cells beside a new or moved cell lose their nets' wires too: a router that keeps those
  # wires can find no access to their pins (DRT-1231)
  set units [$block getDbUnitsPerMicron]
  set near [expr {$::env(FHR_ECO_NEIGHBOUR) * $units}]
  set bin [expr {5 * $units}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [$inst getName]
  }
  set touched $changed_insts
  foreach name $changed_insts {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $near}]
    set y0 [expr {[$box yMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    set y1 [expr {[$box yMax] + $near}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [[$block findInst $other] getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 &&
              [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            lappend touched $other
          }
        }
      }
    }
  }
  set changed [dict create]
  foreach name [lsort -unique $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [fhr_net_pins $net]} {
      dict set changed $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO $label: [llength $changed_insts] cells new, resized or moved; [dict size $changed] nets\
        changed, $destroyed of them lose their wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
  if {[dict size $changed] == 0} {
    return 0
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_${label}_drc.rpt -droute_end_iter 64 -verbose 1]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    # The pins without access: their nets lose their wires and the router runs again
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
    if {![llength $nets]} {
      error $message
    }
    puts "ECO: DRT-1231 on [join $nets {, }]; their wires go and the router runs again"
  }
  return [dict size $changed]
}

define_process_corner -ext_model_index 0 X
proc fhr_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

fhr_report before
remove_fillers
fhr_begin_round

# PARTITION CLOCK PINS
# A partition clock pin further than the reach from its net's driver gets a buffer of its own,
# placed just outside the partition's edge beside the pin, so that the long top wire ends at a
# buffer input and the partition's pin sees that buffer's slew.
set pin_reach [expr {$::env(FHR_ECO_PIN_REACH) * $units}]
set pin_buffer [[ord::get_db] findMaster $::env(FHR_ECO_PIN_BUFFER)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FHR_ECO_PARTITION)} {
    continue
  }
  lassign [$inst getLocation] partition_x partition_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [fhr_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [fhr_xy $driver] dx dy
    lassign [fhr_xy $iterm] px py
    if {abs($px - $dx) + abs($py - $dy) <= $pin_reach} {
      continue
    }
    set name "eco_pinbuf_[$inst getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm disconnect
    $iterm connect $buffered
    set x [expr {min($px, $partition_x) - $::env(FHR_ECO_PIN_OFFSET) * $units - [$pin_buffer getWidth]}]
    $buffer setLocation $x [expr {$py - [$pin_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] gets $name; the pin stood\
          [format %.1f [expr {double(abs($px - $dx) + abs($py - $dy)) / $units}]] um from\
          [[$driver getInst] getName]"
  }
}
global_connect

# CLOCK SINKS ON UPPER NETS
# A register clock pin on a net of the tree builder's (clkbuf_*) that also drives tree buffers,
# further than the reach from its driver, moves to the nearest leaf net below that net.
set reach [expr {$::env(FHR_ECO_SINK_REACH) * $units}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [fhr_driver $net]
  if {$driver eq "" || ![fhr_is_buffer [$driver getInst]] ||
      ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set far {}
  set drives_buffers 0
  lassign [fhr_xy $driver] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[fhr_is_buffer $inst]} {
      incr drives_buffers
    } elseif {[fhr_is_register $inst]} {
      lassign [fhr_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
  }
  if {!$drives_buffers || ![llength $far]} {
    continue
  }
  set leaves [fhr_leaf_nets $net]
  foreach iterm $far {
    lassign [fhr_xy $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [fhr_xy [fhr_driver $leaf]] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts "ECO: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from\
          [$net getName] to [$best getName] ([format %.1f [expr {double($best_distance) / $units}]] um)"
  }
}

# PORT REGISTERS BEHIND LATE CLOCK GATES
# A register on a port path whose clock arrives more than the margin after its clock's mean at
# the slow corner, behind a clock gate whose clock pin hangs below balancing delay buffers, gets
# its gate moved up past as many of them as bring it back within the margin.
set margin $::env(FHR_ECO_PORT_SKEW)
proc fhr_cell_of {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  return [get_full_name $cell]
}

# The database escapes the brackets in names that the timer shows bare
proc fhr_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc fhr_sta_pin {iterm} {
  return [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
set port_regs {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
                -endpoint_path_count 20 -unique_paths_to_endpoint] {
  lappend port_regs [fhr_cell_of [get_property $path startpoint]]
}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
                -endpoint_path_count 1] {
  lappend port_regs [fhr_cell_of [get_property $path endpoint]]
}
puts "ECO: [llength [lsort -unique $port_regs]] cells on port paths"
set moved_gates {}
set means [dict create]
foreach name [lsort -unique $port_regs] {
  set inst [$block findInst [fhr_db_name $name]]
  if {$inst eq "NULL" || ![fhr_is_register $inst]} {
    continue
  }
  set clk_pin [fhr_sta_pin [$inst findITerm CLK]]
  if {$clk_pin eq ""} {
    continue
  }
  foreach clock [get_property $clk_pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [mean_clock_arrival $clock_name slow]
    }
    set mean [dict get $means $clock_name]
    set arrival [get_property $clk_pin arrival_max_rise]
    set excess [expr {$arrival - $mean - $margin}]
    if {$arrival - $mean > $margin / 2} {
      puts "ECO: port register $name arrives [format %.1f [expr {$arrival - $mean}]] ps after the\
            mean of $clock_name"
    }
    if {$excess <= 0} {
      continue
    }
    # The gate that drives this register's clock, through tree buffers
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [fhr_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getInst]
        break
      }
      if {![fhr_is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$gate eq "" || [$gate getName] in $moved_gates} {
      continue
    }
    set gate_clk [$gate findITerm CLK]
    set gate_arrival [get_property [fhr_sta_pin $gate_clk] arrival_max_rise]
    set target ""
    set net [$gate_clk getNet]
    while {1} {
      set driver [fhr_driver $net]
      if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      set upper_arrival [get_property [fhr_sta_pin [[$driver getInst] findITerm A]] arrival_max_rise]
      set target $upper
      if {$gate_arrival - $upper_arrival >= $excess} {
        break
      }
      set net $upper
    }
    if {$target eq ""} {
      puts "ECO: [$inst getName] arrives [format %.1f [expr {$arrival - $mean}]] ps after the mean of\
            [get_name $clock] behind [$gate getName], with no delay buffer to pass"
      continue
    }
    set from [[$gate_clk getNet] getName]
    $gate_clk disconnect
    $gate_clk connect $target
    lappend moved_gates [$gate getName]
    puts "ECO: [$inst getName] arrives [format %.1f [expr {$arrival - $mean}]] ps after the mean of\
          [get_name $clock]; [$gate getName]/CLK moves from $from to [$target getName]"
  }
}

# REPAIR
fhr_report "after clock edits"
repair_design -slew_margin $::env(FHR_ECO_SLEW_MARGIN) -cap_margin $::env(FHR_ECO_SLEW_MARGIN)
fhr_report "after repair_design"
repair_timing -setup -setup_margin $::env(FHR_ECO_SETUP_MARGIN) -repair_tns 100
fhr_report "after setup repair"
repair_timing -hold -hold_margin $::env(FHR_ECO_HOLD_MARGIN)
fhr_report "after hold repair"

fhr_end_round first

# SECOND ROUND
# Each detailed route takes the better part of an hour at this size, so the second round runs
# only where the extracted timing misses by more than the threshold swaps can mend.
fhr_extract
fhr_report "after the first round, extracted"
if {[worst_slack -max] < -$::env(FHR_ECO_SECOND_ROUND) || [worst_slack -min] < -$::env(FHR_ECO_SECOND_ROUND)} {
  fhr_begin_round
  repair_timing -setup -setup_margin $::env(FHR_ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(FHR_ECO_HOLD_MARGIN)
  fhr_report "after the second repair"
  if {[fhr_end_round second]} {
    fhr_extract
    fhr_report "after the second round, extracted"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# PARASITICS FOR THE SWAPS
# Fill changes no signal net, so the last extraction stands.
write_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
