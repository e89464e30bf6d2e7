# SRAM clock pins on the routed database, ahead of the other closing swaps. The tree step hangs
# each SRAM clock pin on the register tree through a branch of its own (its hook buffer, the
# repeaters of a long branch and the pads beside the pin) and wants it FHR_SRAM_CLOCK_LEAD ps
# ahead of the tree's median. Its pad rounds end on the global route's estimate, and on route-15
# the routed pins came up to 70 ps further ahead than that: the earliest SRAM pin set the flat
# clk_core skew (110.0 ps at SS, the SRAM pins from 454.5 ps and the top's registers from 477.7
# to 564.5 ps). Here every SRAM clock pin that arrives before the top's earliest register
# (plus FHR_ECO_CLOCK_MARGIN ps) is delayed by threshold swaps on its own branch, which share
# footprint and pins, so no wire moves. Each step takes the swap that brings the pin past that
# floor with the least delay, or else the one that delays it most, and never one that puts the
# pin after the top's latest register or a slew on the branch over FHR_ECO_MAX_SLEW.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(FHR_ECO_INPUT)
load_design $start.odb $start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
read_spef $::env(RESULTS_DIR)/$start.spef

set block [ord::get_db_block]
set clock $::env(FHR_ECO_CLOCK)
set margin $::env(FHR_ECO_CLOCK_MARGIN)
set max_slew $::env(FHR_ECO_MAX_SLEW)

proc fhr_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

puts "ECO clock before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# The top's register clock pins and the SRAM clock pins of the clock. The partitions are
# blocks whose registers lie inside them, and they are left out.
set registers {}
set srams {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $pin
  } elseif {![$inst isBlock]} {
    lappend registers $pin
  }
}
if {![llength $registers] || ![llength $srams]} {
  error "ECO clock: [llength $registers] register pins and [llength $srams] SRAM pins on $clock"
}
set times [lsort -real [lmap pin $registers {fhr_arrival $pin}]]
set floor [expr {[lindex $times 0] + $margin}]
set ceiling [lindex $times end]
puts [format "ECO clock %s: %d top registers from %.1f to %.1f ps, %d SRAM pins from %.1f ps; floor %.1f ps" \
        $clock [llength $registers] [lindex $times 0] $ceiling [llength $srams] \
        [lindex [lsort -real [lmap pin $srams {fhr_arrival $pin}]] 0] $floor]

# The SRAM pin's own branch: the cells from its driver up to its hook buffer
proc fhr_branch {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(clkpad_|clkrep_|clkbuf_sram_)} [$inst getName]]} {
      break
    }
    lappend cells $inst
    if {[string match clkbuf_sram_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc fhr_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} target] ||
      [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} target]} {
    return $target
  }
  return ""
}

proc fhr_replace {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

proc fhr_branch_slew {pin cells} {
  set worst [get_property $pin slew_max]
  foreach inst $cells {
    foreach name {A Y} {
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/$name] slew_max])}]
    }
  }
  return $worst
}

set swaps 0
set unmet 0
foreach pin $srams {
  set before [fhr_arrival $pin]
  if {$before >= $floor} {
    continue
  }
  set cells [fhr_branch $pin]
  set now $before
  while {$now < $floor} {
    set best ""
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      set target [fhr_slower $master]
      if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      fhr_replace $inst $target
      set arrival [fhr_arrival $pin]
      set slew [fhr_branch_slew $pin $cells]
      fhr_replace $inst $master
      if {$arrival > $ceiling || $slew > $max_slew || $arrival <= $now} {
        continue
      }
      # Past the floor the least delay wins, short of it the most
      set score [expr {$arrival >= $floor ? -$arrival : $arrival - 1e6}]
      if {$best eq "" || $score > $best_score} {
        set best [list $inst $master $target]
        set best_score $score
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master target
    fhr_replace $inst $target
    incr swaps
    set now [fhr_arrival $pin]
    puts [format "ECO clock: %s %s -> %s, %s at %.1f ps" [$inst getName] $master $target \
            [get_full_name $pin] $now]
  }
  if {$now < $floor} {
    incr unmet
  }
  puts [format "ECO clock SRAM %s: %.1f -> %.1f ps against a floor of %.1f ps, %d branch cells, slew %.1f ps" \
          [get_full_name $pin] $before $now $floor [llength $cells] [fhr_branch_slew $pin $cells]]
}
set times [lsort -real [lmap pin [concat $registers $srams] {fhr_arrival $pin}]]
puts [format "ECO clock after: %d swaps, %d SRAM pins still under the floor; %s sinks from %.1f to %.1f ps (%.1f ps); setup %.1f ps, hold %.1f ps" \
        $swaps $unmet $clock [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] [worst_slack -max] [worst_slack -min]]

# SUPPLY HOT SPOTS
# An option for a layout whose sign-off run reads the static drop over its limit at a few spots
# among clock cells: within FHR_ECO_IR_REACH um of each spot in FHR_ECO_IR_SPOTS (x y pairs in
# um), the SLVT clock cells below the tree's upper nodes (leaf buffers, the tree step's hook,
# repeater and pad buffers, and the tree builder's dummy loads) take FHR_ECO_IR_FLAVOR, whose
# internal power is lower (RVT: about 0.63 times SLVT's for BUFx12 at TT). The upper nodes
# (clkbuf_N_M) are left as they are: with the level-7 nodes swapped too, a trial on route-16 read
# hold -2.3 ps at FF. The flow gives no spots (flow.mk), so by default this step swaps nothing.
set ir_swaps 0
if {[info exists ::env(FHR_ECO_IR_SPOTS)] && [llength $::env(FHR_ECO_IR_SPOTS)]} {
  set reach [expr {$::env(FHR_ECO_IR_REACH) * [$block getDbUnitsPerMicron]}]
  set flavor $::env(FHR_ECO_IR_FLAVOR)
  puts [format "ECO supply spots before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clk* $name] || [regexp {^clkbuf_[0-9]+_} $name] ||
        ![regsub {_ASAP7_75t_SL$} $master "_ASAP7_75t_$flavor" target]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach {sx sy} $::env(FHR_ECO_IR_SPOTS) {
      set sx [expr {$sx * [$block getDbUnitsPerMicron]}]
      set sy [expr {$sy * [$block getDbUnitsPerMicron]}]
      if {abs($x - $sx) <= $reach && abs($y - $sy) <= $reach} {
        set near 1
      }
    }
    if {!$near || [get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    fhr_replace $inst $target
    incr ir_swaps
    puts "ECO supply spots: $name $master -> $target"
  }
  puts [format "ECO supply spots after: %d swaps; setup %.1f ps, hold %.1f ps" $ir_swaps [worst_slack -max] [worst_slack -min]]
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
file copy -force $::env(RESULTS_DIR)/$start.sdc $::env(RESULTS_DIR)/6_0_eco_clock.sdc
file copy -force $::env(RESULTS_DIR)/$start.spef $::env(RESULTS_DIR)/6_0_eco_clock.spef
