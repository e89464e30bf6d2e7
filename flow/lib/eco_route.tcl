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

source $::env(FHR_ROOT)/flow/lib/eco_round.tcl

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
