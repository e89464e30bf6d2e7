source $::env(SCRIPTS_DIR)/load.tcl
# The tree builder's own database, since this step writes 4_cts.odb and may run again
load_design 4_1_cts.odb 4_cts.sdc
source $::env(FHR_ROOT)/flow/lib/repair.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set ::fhr_units [$block getDbUnitsPerMicron]
set ::fhr_late_sinks {}
set listing [open $::env(RESULTS_DIR)/4_0_clock_pins.txt]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line inst pin net
  lappend ::fhr_late_sinks [[$block findInst $inst] findITerm $pin] [$block findNet $net]
}
close $listing

proc fhr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fhr_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc fhr_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nets of a tree below its root, each with the output of its driving buffer, and the register
# clock pins that they reach
proc fhr_tree {root} {
  set nets {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet] $output
          lappend pending [$output getNet]
        }
      } elseif {[$iterm isClocked]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc fhr_median {iterms} {
  set times [lsort -real [lmap iterm $iterms {fhr_arrival $iterm}]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# The tree net whose driver stands within reach of the pin and whose arrival comes closest to
# the target. The reach grows only where no tree net stands within it, so that no long branch
# is added to an upper net.
proc fhr_best_net {pin nets target {full {}} {reach_um ""}} {
  lassign [fhr_iterm_xy $pin] pin_x pin_y
  if {$reach_um eq ""} {
    set reach_um $::env(FHR_CLOCK_PIN_REACH)
  }
  set reach [expr {$reach_um * $::fhr_units}]
  set best ""
  while {$best eq ""} {
    set best_error 0
    foreach {net output} $nets {
      lassign [[$output getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach || [dict exists $full $net]} {
        continue
      }
      set error [expr {abs([fhr_arrival $output] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    set reach [expr {$reach * 2}]
  }
  return $best
}

proc fhr_refresh {} {
  estimate_parasitics -placement
}

# TREE ARRIVALS
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
fhr_refresh
set roots [lsort -unique [lmap {pin net} $::fhr_late_sinks {set net}]]
set trees [dict create]
foreach root $roots {
  lassign [fhr_tree $root] nets sinks
  set reference [fhr_median $sinks]
  dict set trees $root [list $nets $reference]
  puts [format "clock tree %s: %d nets, %d sinks, median arrival %.1f ps" \
          [$root getName] [expr {[llength $nets] / 2}] [llength $sinks] $reference]
}

# CLOCK GATES
# The stand-in tree is balanced, so its source is hung as one sink where the gated registers meet
# the median of the register tree. Its latency is read from the stand-in clock first. The source
# stands at the middle of the core, where only the upper nets of the register tree arrive early
# enough, so any of them may serve.
set gate_source [$block findInst fhr_gate_source]
set ::fhr_gate_sinks {}
foreach {pin root} $::fhr_late_sinks {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend ::fhr_gate_sinks {*}[lindex [fhr_tree [[[$pin getInst] findITerm GCLK] getNet]] 1]
    set gate_clock $root
  }
}

proc fhr_measure {pin} {
  if {[[$pin getInst] getName] eq "fhr_gate_source"} {
    return [fhr_median $::fhr_gate_sinks]
  }
  return [fhr_arrival $pin]
}

set hooks {}
if {$gate_source ne "NULL"} {
  set behind [fhr_median $::fhr_gate_sinks]
  delete_clock [get_clocks fhr_gate_source]
  lassign [dict get $trees $gate_clock] nets reference
  set hook [$gate_source findITerm A]
  set target [expr {$reference - $behind - 20.0}]
  $hook connect [fhr_best_net $hook $nets $target {} 1000]
  lappend hooks $hook $hook $gate_clock $reference $target
  puts [format "clock gates: %d gated registers %.1f ps behind the stand-in source" \
          [llength $::fhr_gate_sinks] $behind]
}

# SRAMS
# Each SRAM clock pin takes a buffer of its own beside it, so that the branch to it loads no
# upper net, and is wanted FHR_SRAM_CLOCK_LEAD ps ahead of the register tree's median. The lead
# lowers the 50 ps of hold that the SRAM inputs need, at the cost of setup into the SRAM.
set sram_buffer [lindex $::env(CTS_BUF_LIST) end]
foreach {pin root} $::fhr_late_sinks {
  if {[string match fakeram* [[[$pin getInst] getMaster] getName]]} {
    lassign [dict get $trees $root] nets reference
    set wanted [expr {$reference - $::env(FHR_SRAM_CLOCK_LEAD)}]
    regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _ stem
    lassign [fhr_iterm_xy $pin] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$stem]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clk_sram_$stem]
    $branch setSigType CLOCK
    set target [expr {$wanted - 20.0}]
    [$buffer findITerm A] connect [fhr_best_net $pin $nets $target]
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    lappend hooks $pin [$buffer findITerm A] $root $wanted $target
  }
}
global_connect

# TREE EDITS
# Buffers at the partitions' clock pins, and two fixes of the tree builder's result; the
# correction below then sees the trees as they stay.
source $::env(FHR_ROOT)/flow/barbuda_fhr/tree_edits.tcl

# CORRECTION
# The added loads and branch wires make the first choice late. The target of each sink that
# misses by more than 5 ps moves by most of the miss, and the sink moves with it where another
# net comes closer. Neighbouring gates miss alike, so a net takes at most two sinks a round,
# or they would all land on it together and overshoot.
for {set round 0} {$round < 6} {incr round} {
  fhr_refresh
  set moved 0
  set worst 0.0
  set next {}
  set taken [dict create]
  foreach {pin hook root wanted target} $hooks {
    set miss [expr {[fhr_measure $pin] - $wanted}]
    set worst [expr {max($worst, abs($miss))}]
    if {abs($miss) > 5.0} {
      set target [expr {$target - 0.7 * $miss}]
      lassign [dict get $trees $root] nets reference
      set full [dict filter $taken value 2]
      set reach [expr {$hook eq $pin ? 1000 : ""}]
      set best [fhr_best_net $pin $nets $target $full $reach]
      if {$best ne [$hook getNet]} {
        $hook disconnect
        $hook connect $best
        dict incr taken $best
        incr moved
      }
    }
    lappend next $pin $hook $root $wanted $target
  }
  set hooks $next
  puts [format "clock pin round %d: worst miss %.1f ps, %d moved" $round $worst $moved]
  if {$moved == 0} {
    break
  }
}

# ARRIVALS AND HOLD BEFORE REPAIR
fhr_refresh
foreach {pin hook root wanted target} $hooks {
  puts [format "clock pin %s: %.1f ps against %.1f ps" [[$pin getInst] getName] [fhr_measure $pin] $wanted]
}
foreach root $roots {
  set sinks {}
  foreach sink [concat [lindex [fhr_tree $root] 1] $::fhr_gate_sinks] {
    if {![string match ICG* [[[$sink getInst] getMaster] getName]]} {
      lappend sinks $sink
    }
  }
  set times [lsort -real [lmap sink $sinks {fhr_arrival $sink}]]
  set count [llength $times]
  puts [format "clock tree %s: %d sinks from %.1f to %.1f ps, 10%% to 90%% from %.1f to %.1f ps" \
          [$root getName] $count [lindex $times 0] [lindex $times end] \
          [lindex $times [expr {$count / 10}]] [lindex $times [expr {$count * 9 / 10}]]]
}
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  set kind [expr {$cell eq "" ? "port" : [get_property [get_lib_cells -of_objects $cell] name]}]
  regsub {_ASAP7_75t_.*} $kind {} kind
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "hold misses before repair: $count at $kind"
}
orfs_write_db $::env(RESULTS_DIR)/4_2_tree.odb

fhr_repair_after_tree
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
