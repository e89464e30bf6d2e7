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

proc fhr_manhattan {a b} {
  lassign [fhr_iterm_xy $a] ax ay
  lassign [fhr_iterm_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc fhr_median {iterms} {
  set times [lsort -real [lmap iterm $iterms {fhr_arrival $iterm}]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# The tree net whose driver stands within reach of the pin and whose arrival, with the branch
# to the pin (FHR_CLOCK_BRANCH_DELAY ps a micron, repeaters included), comes closest to the
# target. Where none within reach comes within FHR_CLOCK_HOOK_TOLERANCE ps of it, the reach
# doubles up to FHR_CLOCK_HOOK_REACH um, since the upper nets that arrive early enough are few
# and far apart. Without the branch term, a pin that the correction below moved to a net
# further away arrived later by that branch, and route-8's first trial ended its six rounds
# with a worst miss of 147 ps, 55 of the 72 pins still moving.
proc fhr_best_net {pin nets target {full {}} {reach_um ""}} {
  lassign [fhr_iterm_xy $pin] pin_x pin_y
  # A leaf buffer hangs on an upper net: its own net lies below its pin, and another leaf's net
  # would put a second leaf stage ahead of it and load that leaf's registers with its branch
  set own [[$pin getInst] findITerm Y]
  if {$own ne "NULL" && [$own getNet] ne "NULL"} {
    set full [dict merge $full $::fhr_leaf_net_set]
    dict set full [$own getNet] own
  }
  # The nets of hooked leaf buffers move with their hooks, so no pin hangs on them. In the first
  # trials with the leaf hooks, gates hung on them moved whenever their leaf did, and the
  # correction below never settled (worst miss 81 to 368 ps, over 110 pins moving every round).
  set full [dict merge $full $::fhr_moving_nets]
  if {$reach_um eq ""} {
    set reach_um $::env(FHR_CLOCK_PIN_REACH)
  }
  set reach [expr {$reach_um * $::fhr_units}]
  set limit [expr {max($reach, $::env(FHR_CLOCK_HOOK_REACH) * $::fhr_units)}]
  set best ""
  set best_error 0
  while {1} {
    foreach {net output} $nets {
      lassign [[$output getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach || [dict exists $full $net]} {
        continue
      }
      set branch [expr {$::env(FHR_CLOCK_BRANCH_DELAY) * (abs($x - $pin_x) + abs($y - $pin_y)) / double($::fhr_units)}]
      set error [expr {abs([fhr_arrival $output] + $branch - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && ($best_error <= $::env(FHR_CLOCK_HOOK_TOLERANCE) || $reach >= $limit)} {
      return $best
    }
    set reach [expr {$reach * 2}]
  }
}

# A hook's buffer stands beside the pin, or beside the net's driver where that is further than
# the reach, so that a long branch hangs on a strong buffer of its own and loads the upper net
# with one input pin only. Long branches on the upper nets themselves slowed the whole register
# tree by 150 ps in a trial.
#
# A branch longer than FHR_CLOCK_REPEATER_UM gets repeaters at that spacing on the straight line
# from the hook buffer to the pin. Route-7's branches were single wires of up to 315 um: two of
# the same length and layers read 42 and 70 fF extracted, and 111 and 261 ps of wire delay at FF,
# where the estimates before routing had read neither, and a wire's delay does not shrink with
# the corner as the cells' do. Repeated, no branch wire is longer than the spacing.
set ::fhr_repeaters [dict create]
set ::fhr_repeater_count 0
set ::fhr_leaf_net_set [dict create]

# Places where no repeater may stand: the SRAMs and partitions, and the keep-out's blockage and
# obstructions, each with FHR_CLOCK_REPEATER_HALO um around it. A repeater on the straight line
# that falls in one moves to the nearest point outside it. In the first trial they stood where
# the line fell, on SRAMs among them, and the global route overflowed on M4 and M5 (267).
set ::fhr_keepouts {}
proc fhr_keepout_add {box} {
  set halo [expr {round($::env(FHR_CLOCK_REPEATER_HALO) * $::fhr_units)}]
  lappend ::fhr_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    fhr_keepout_add [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  fhr_keepout_add [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  fhr_keepout_add [$obstruction getBBox]
}
set ::fhr_core [$block getCoreArea]

proc fhr_outside {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::fhr_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices {}
      foreach {cx cy} [list $x0 $y $x1 $y $x $y0 $x $y1] {
        if {$cx >= [$::fhr_core xMin] && $cx <= [$::fhr_core xMax] &&
            $cy >= [$::fhr_core yMin] && $cy <= [$::fhr_core yMax]} {
          lappend choices [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        }
      }
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc fhr_repeaters_remove {buffer} {
  set name [$buffer getName]
  if {![dict exists $::fhr_repeaters $name]} {
    return
  }
  set chain [dict get $::fhr_repeaters $name]
  set output [$buffer findITerm Y]
  set branch [[[lindex $chain end] findITerm Y] getNet]
  set nets [list [$output getNet]]
  foreach repeater [lrange $chain 0 end-1] {
    lappend nets [[$repeater findITerm Y] getNet]
  }
  $output disconnect
  foreach repeater $chain {
    odb::dbInst_destroy $repeater
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $output connect $branch
  dict unset ::fhr_repeaters $name
}

proc fhr_repeaters_add {buffer pin} {
  set block [ord::get_db_block]
  set output [$buffer findITerm Y]
  set branch [$output getNet]
  lassign [$buffer getLocation] x0 y0
  lassign [fhr_iterm_xy $pin] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set spacing [expr {$::env(FHR_CLOCK_REPEATER_UM) * $::fhr_units}]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  if {$count < 1} {
    return
  }
  set master [[ord::get_db] findMaster $::env(FHR_CLOCK_REPEATER)]
  set chain {}
  $output disconnect
  set net [odb::dbNet_create $block clkrep_net_[incr ::fhr_repeater_count]]
  $net setSigType CLOCK
  $output connect $net
  for {set k 1} {$k <= $count} {incr k} {
    set repeater [odb::dbInst_create $block $master clkrep_$::fhr_repeater_count]
    set share [expr {double($k) / ($count + 1)}]
    $repeater setLocation {*}[fhr_outside [expr {round($x0 + $share * ($x1 - $x0))}] \
                               [expr {round($y0 + $share * ($y1 - $y0))}]]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    if {$k < $count} {
      set net [odb::dbNet_create $block clkrep_net_[incr ::fhr_repeater_count]]
      $net setSigType CLOCK
    } else {
      set net $branch
    }
    [$repeater findITerm Y] connect $net
    lappend chain $repeater
  }
  dict set ::fhr_repeaters [$buffer getName] $chain
}

# A far hook's buffer within FHR_HOOK_SPREAD um of another far hook's buffer steps that far at a
# time along the straight line to its pin, at most five steps and never past half the branch,
# and outside the places where no repeater may stand.
set ::fhr_far_spots [dict create]
set ::fhr_moving_nets [dict create]
proc fhr_spread {x y pin} {
  set room [expr {$::env(FHR_HOOK_SPREAD) * $::fhr_units}]
  lassign [fhr_iterm_xy $pin] px py
  set length [expr {hypot($px - $x, $py - $y)}]
  if {$length <= 0} {
    return [list $x $y]
  }
  set x0 $x
  set y0 $y
  for {set step 0} {$step <= 5 && $step * $room <= $length / 2} {incr step} {
    set share [expr {$step * $room / $length}]
    lassign [fhr_outside [expr {round($x0 + $share * ($px - $x0))}] \
               [expr {round($y0 + $share * ($py - $y0))}]] x y
    set clear 1
    dict for {name spot} $::fhr_far_spots {
      lassign $spot sx sy
      if {hypot($sx - $x, $sy - $y) < $room} {
        set clear 0
        break
      }
    }
    if {$clear} {
      if {$step} {
        incr ::fhr_spread_count
      }
      return [list $x $y]
    }
  }
  return [list $x $y]
}
set ::fhr_spread_count 0

proc fhr_hook {hook net pin} {
  set buffer [$hook getInst]
  fhr_repeaters_remove $buffer
  set driver [fhr_driver $net]
  set far [expr {[fhr_manhattan $driver $pin] > $::env(FHR_CLOCK_PIN_REACH) * $::fhr_units}]
  set master [lindex $::env(CTS_BUF_LIST) [expr {$far ? 0 : "end"}]]
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [fhr_iterm_xy [expr {$far ? $driver : $pin}]] x y
  dict unset ::fhr_far_spots [$buffer getName]
  if {$far} {
    lassign [fhr_spread $x $y $pin] x y
    dict set ::fhr_far_spots [$buffer getName] [list $x $y]
  }
  $buffer setLocation $x $y
  if {[$hook getNet] ne "NULL"} {
    $hook disconnect
  }
  $hook connect $net
  if {$far} {
    fhr_repeaters_add $buffer $pin
  }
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

# PARTITION CLOCK PIN BUFFERS
source $::env(FHR_ROOT)/flow/barbuda_fhr/pin_buffers.tcl
fhr_refresh

# REGISTER TREE DELAY
# The tree builder balances the partitions' clock pins against the top's register tree without
# the partitions' own insertion. On route-8 the partitions' registers came 478.7 to 535.9 ps and
# the top's 421.5 to 473.9 ps (flat, SS), 62 ps apart at their medians, and the placement
# estimate of route-8's tree step read the same: the partitions' pins at 362.4 to 377.6 ps, which
# with their insertion is 70 ps after the top's median of 501.5 ps. Buffers (FHR_BALANCE_BUFFER)
# now go ahead of the register tree's root, the tree builder's clkbuf_regs_0 buffer, until the
# top's median meets the partitions' registers: the median of their pins plus
# FHR_PARTITION_CLOCK_LATENCY. This comes before the SRAMs and gates are hung on the register
# tree, so that they follow it, and the partitions stay as built.
set delay_master [[ord::get_db] findMaster $::env(FHR_BALANCE_BUFFER)]
set ::fhr_register_delay_buffers 0
set ::fhr_pin_latency [dict create]
foreach root $roots {
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $::env(FHR_PARTITION_CLOCK_PIN)]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend partition_pins $iterm
      }
    }
  }
  if {![llength $partition_pins]} {
    error "register tree delay: no partition pin $::env(FHR_PARTITION_CLOCK_PIN)"
  }
  set partitions [expr {[fhr_median $partition_pins] + $::env(FHR_PARTITION_CLOCK_LATENCY)}]
  foreach pin $partition_pins {
    dict set ::fhr_pin_latency [[$pin getInst] getName] $::env(FHR_PARTITION_CLOCK_LATENCY)
  }
  set ::fhr_partition_root $root
  set target [expr {$partitions - $::env(FHR_PARTITION_CLOCK_MARGIN)}]
  set regs_root [$block findInst clkbuf_regs_0_[$root getName]]
  if {$regs_root eq "NULL"} {
    error "register tree delay: no register tree root clkbuf_regs_0_[$root getName]"
  }
  set cut [$regs_root findITerm A]
  set sinks {}
  foreach sink [lindex [fhr_tree $root] 1] {
    if {![[$sink getInst] isBlock]} {
      lappend sinks $sink
    }
  }
  set before [fhr_median $sinks]
  set now $before
  set step 0.0
  while {$now < $target - 0.5 * $step && $::fhr_register_delay_buffers < 16} {
    set net [$cut getNet]
    set driver [fhr_driver $net]
    set name clkbuf_regdelay_[incr ::fhr_register_delay_buffers]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $cut disconnect
    $cut connect $branch
    if {$driver eq ""} {
      lassign [$regs_root getLocation] x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    fhr_refresh
    set last $now
    set now [fhr_median $sinks]
    set step [expr {$now - $last}]
  }
  # The partitions' pin buffers' nets take no hook
  set nets {}
  foreach {net output} [lindex [fhr_tree $root] 0] {
    if {![string match clkbuf_pin_* [[$output getInst] getName]]} {
      lappend nets $net $output
    }
  }
  dict set trees $root [list $nets $now]
  puts [format "register tree delay %s: partition pins %s, their registers at %.1f ps; %d buffers ahead of %s, the top's median from %.1f to %.1f ps against %.1f ps" \
          [$root getName] [join [lmap pin $partition_pins {format %.1f [fhr_arrival $pin]}] /] $partitions \
          $::fhr_register_delay_buffers [$regs_root getName] $before $now $target]
}

# CLOCK GATES
# The tree builder grew each gate's branch below a stand-in root. Every gate now leaves that root
# and hangs on the register tree, through a buffer of its own, at the arrival that puts
# its registers at the register tree's median. The stand-in tree is then taken out.
set ::fhr_gate_registers [dict create]
set hooks {}
set gate_source [$block findInst fhr_gate_source]
if {$gate_source ne "NULL"} {
  set gates {}
  foreach {pin root} $::fhr_late_sinks {
    if {![string match ICG* [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    set registers [lindex [fhr_tree [[[$pin getInst] findITerm GCLK] getNet]] 1]
    dict set ::fhr_gate_registers [[$pin getInst] getName] $registers
    lappend gates $pin $root [expr {[fhr_median $registers] - [fhr_arrival $pin]}]
  }
  delete_clock [get_clocks fhr_gate_source]

  foreach {pin root behind} $gates {
    $pin disconnect
  }
  set stand_in [list [[$gate_source findITerm Y] getNet]]
  foreach {net output} [lindex [fhr_tree [lindex $stand_in 0]] 0] {
    lappend stand_in $net
  }
  set removed [dict create]
  foreach net $stand_in {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set removed [$inst getName] $inst
      }
    }
  }
  foreach net $stand_in {
    odb::dbNet_destroy $net
  }
  dict for {name inst} $removed {
    odb::dbInst_destroy $inst
  }
  puts "clock gates: stand-in tree of [dict size $removed] cells removed"

  set gate_buffer [lindex $::env(CTS_BUF_LIST) end]
  foreach {pin root behind} $gates {
    lassign [dict get $trees $root] nets reference
    set inst [$pin getInst]
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] clkbuf_gate_$stem]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clk_gate_$stem]
    $branch setSigType CLOCK
    set target [expr {$reference - $behind - 20.0 - $::env(FHR_CLOCK_HOOK_BIAS)}]
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    fhr_hook [$buffer findITerm A] [fhr_best_net $pin $nets $target] $pin
    lappend hooks $pin [$buffer findITerm A] $root [expr {$reference - $::env(FHR_CLOCK_HOOK_BIAS)}] $target
    puts [format "clock gate %s: %d registers %.1f ps behind its clock pin" [$inst getName] \
            [llength [dict get $::fhr_gate_registers [$inst getName]]] $behind]
  }
}

# A gate's pin is measured by its registers' median, a partition's pin by its arrival plus the
# partition's insertion
proc fhr_measure {pin} {
  set name [[$pin getInst] getName]
  if {[dict exists $::fhr_gate_registers $name]} {
    return [fhr_median [dict get $::fhr_gate_registers $name]]
  }
  if {[dict exists $::fhr_pin_latency $name]} {
    return [expr {[fhr_arrival $pin] + [dict get $::fhr_pin_latency $name]}]
  }
  return [fhr_arrival $pin]
}

# SRAMS
# Each SRAM clock pin takes a buffer of its own, so that the branch to it loads no upper net,
# and is wanted FHR_SRAM_CLOCK_LEAD ps ahead of the register tree's median. The lead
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
    set wanted [expr {$wanted - $::env(FHR_CLOCK_HOOK_BIAS)}]
    set target [expr {$wanted - 20.0}]
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    fhr_hook [$buffer findITerm A] [fhr_best_net $pin $nets $target] $pin
    lappend hooks $pin [$buffer findITerm A] $root $wanted $target
  }
}
global_connect

# TREE EDITS
# Fixes of the tree builder's result (tree_edits.tcl); the correction below then sees the trees
# as they stay.
source $::env(FHR_ROOT)/flow/barbuda_fhr/tree_edits.tcl

# LEAF BUFFERS FAR FROM THEIR DRIVER
# The tree builder places its upper buffers where its topology branches, and none can stand on
# the grid SRAMs. On route-10 the buffers above the leaves of the east margin stood west of the
# grid columns: one BUFx8 drove seven leaf buffers 133 to 150 um away, with 196 ps of slew at
# their inputs at SS, and 690 of the top's registers came at 560 to 631 ps flat against a median
# of about 530 ps (clk_core skew 155.9 ps, insertion 631.0 ps). A leaf buffer further than
# FHR_LEAF_DRIVER_REACH um from its driver now hangs on the register tree like a clock gate:
# through a hook buffer of its own, with repeaters on a long branch, at the arrival that puts its
# registers at the tree's median, and it joins the gates' pins in the correction and the pad
# rounds on the global route.
set leaf_hook_buffer [lindex $::env(CTS_BUF_LIST) end]
set ::fhr_leaf_hooks 0
foreach root $roots {
  foreach leaf_net [fhr_leaf_nets $root] {
    dict set ::fhr_leaf_net_set $leaf_net leaf
  }
}
foreach root $roots {
  lassign [dict get $trees $root] nets reference
  foreach leaf_net [fhr_leaf_nets $root] {
    set output [fhr_driver $leaf_net]
    if {$output eq "" || ![fhr_is_buffer [$output getInst]]} {
      continue
    }
    set leaf [$output getInst]
    set input [$leaf findITerm A]
    set upper [$input getNet]
    if {$upper eq "NULL"} {
      continue
    }
    set driver [fhr_driver $upper]
    if {$driver eq ""} {
      continue
    }
    set distance [fhr_distance_um $driver $input]
    if {$distance <= $::env(FHR_LEAF_DRIVER_REACH)} {
      continue
    }
    set registers {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [fhr_is_register [$iterm getInst]]} {
        lappend registers $iterm
      }
    }
    set behind [expr {[fhr_median $registers] - [fhr_arrival $input]}]
    dict set ::fhr_gate_registers [$leaf getName] $registers
    regsub -all {[^A-Za-z0-9_]} [$leaf getName] _ stem
    lassign [$leaf getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_hook_buffer] clkbuf_leafhook_$stem]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clk_leafhook_$stem]
    $branch setSigType CLOCK
    $input disconnect
    [$buffer findITerm Y] connect $branch
    $input connect $branch
    set target [expr {$reference - $behind - 20.0 - $::env(FHR_CLOCK_HOOK_BIAS)}]
    fhr_hook [$buffer findITerm A] [fhr_best_net $input $nets $target] $input
    lappend hooks $input [$buffer findITerm A] $root [expr {$reference - $::env(FHR_CLOCK_HOOK_BIAS)}] $target
    incr ::fhr_leaf_hooks
    dict set ::fhr_moving_nets $leaf_net leaf
    puts [format "leaf hook %s: %d registers, %.1f um from %s, hung on %s" [$leaf getName] \
            [llength $registers] $distance [[$driver getInst] getName] [[[$buffer findITerm A] getNet] getName]]
  }
}
global_connect
puts "leaf hooks: $::fhr_leaf_hooks leaf buffers further than $::env(FHR_LEAF_DRIVER_REACH) um from their driver"
# Gates and SRAMs hung before the leaf hooks leave the nets of hooked leaf buffers
set rehung 0
foreach {pin hook root wanted target} $hooks {
  if {[dict exists $::fhr_moving_nets [$hook getNet]]} {
    lassign [dict get $trees $root] nets reference
    fhr_hook $hook [fhr_best_net $pin $nets $target] $pin
    incr rehung
  }
}
global_connect
puts "leaf hooks: $rehung clock pins left the nets of hooked leaf buffers"
puts "far hook buffers: [dict size $::fhr_far_spots], $::fhr_spread_count placements stepped along their branch for room"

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
  set worst_pin ""
  foreach {pin hook root wanted target} $hooks {
    set miss [expr {[fhr_measure $pin] - $wanted}]
    if {abs($miss) > $worst} {
      set worst_pin "[[$pin getInst] getName] ([format %+.1f $miss] ps on [[$hook getNet] getName])"
    }
    set worst [expr {max($worst, abs($miss))}]
    if {abs($miss) > 5.0} {
      set target [expr {$target - 0.7 * $miss}]
      lassign [dict get $trees $root] nets reference
      set full [dict filter $taken value 2]
      set best [fhr_best_net $pin $nets $target $full]
      if {$best ne [$hook getNet]} {
        fhr_hook $hook $best $pin
        dict incr taken $best
        incr moved
      }
    }
    lappend next $pin $hook $root $wanted $target
  }
  set hooks $next
  puts [format "clock pin round %d: worst miss %.1f ps, %d moved; worst %s" $round $worst $moved $worst_pin]
  if {$moved == 0} {
    break
  }
}

# GLOBAL ROUTE CHECK
# The hooks aim FHR_CLOCK_HOOK_BIAS ps early, because the placement estimate read route-6's
# long branch wires up to 100 ps off their routed delay. A global route gives every branch its
# layers and length, and a chain of pad buffers beside each pin then brings the pin to its
# target on the global route's estimate: a gate's registers to the register tree's median, an
# SRAM FHR_SRAM_CLOCK_LEAD ps ahead of it. Each round sets every chain's length from its miss
# and the delay that a pad buffer has shown so far. A pin that arrives late by more than a pad
# keeps no pad and moves its hook to an upper net that arrives earlier by its miss, in every
# round but the last; route-7 left 23 pins late by 10 to 101 ps, since it could not move them.
proc fhr_refresh {} {
  estimate_parasitics -global_routing
}

global_route -congestion_iterations 30 -verbose
fhr_refresh
set wanted [dict create]
foreach root $roots {
  set sinks {}
  foreach sink [lindex [fhr_tree $root] 1] {
    if {![string match ICG* [[[$sink getInst] getMaster] getName]] && ![[$sink getInst] isBlock]} {
      lappend sinks $sink
    }
  }
  dict set references $root [fhr_median $sinks]
  puts [format "clock tree %s: median arrival %.1f ps on the global route" [$root getName] \
          [dict get $references $root]]
}
foreach {pin hook root target_unused bias_unused} $hooks {
  set reference [dict get $references $root]
  if {[string match fakeram* [[[$pin getInst] getMaster] getName]]} {
    set reference [expr {$reference - $::env(FHR_SRAM_CLOCK_LEAD)}]
  }
  dict set wanted $pin $reference
  dict set pads $pin {}
}
# The partitions' clk_core pins take pads too, wanted where their registers meet the median: the
# register tree delay left them early on purpose, since a pad can only delay.
foreach pin $partition_pins {
  lappend hooks $pin "" $::fhr_partition_root 0 0
  dict set wanted $pin [dict get $references $::fhr_partition_root]
  dict set pads $pin {}
}

set pad_master [[ord::get_db] findMaster $::env(FHR_PAD_BUFFER)]
set ::fhr_pad_count 0
proc fhr_pad_add {pin master} {
  set block [ord::get_db_block]
  set number [incr ::fhr_pad_count]
  set buffer [odb::dbInst_create $block $master clkpad_$number]
  set net [odb::dbNet_create $block clkpad_net_$number]
  $net setSigType CLOCK
  lassign [fhr_iterm_xy $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  return $buffer
}

proc fhr_pad_remove {pin buffer} {
  set net [$pin getNet]
  $pin disconnect
  $pin connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set pad_delay $::env(FHR_PAD_DELAY)
for {set round 0} {$round < $::env(FHR_PAD_ROUNDS)} {incr round} {
  set worst 0.0
  set changed 0
  set moved 0
  set shown {}
  global_route -start_incremental
  foreach {pin hook root target_unused bias_unused} $hooks {
    set chain [dict get $pads $pin]
    set miss [expr {[fhr_measure $pin] - [dict get $wanted $pin]}]
    set worst [expr {max($worst, abs($miss))}]
    if {[llength $chain]} {
      set first [fhr_arrival [[lindex $chain 0] findITerm A]]
      set last [fhr_arrival [[lindex $chain end] findITerm Y]]
      lappend shown [expr {($last - $first) / [llength $chain]}]
    }
    set count [expr {max(0, [llength $chain] - round($miss / $pad_delay))}]
    if {$hook ne "" && $count == 0 && [llength $chain] == 0 && $miss > $pad_delay &&
        $round < $::env(FHR_PAD_ROUNDS) - 1} {
      lassign [dict get $trees $root] nets reference
      set driver [fhr_driver [$hook getNet]]
      set target [expr {[fhr_arrival $driver] - $miss +
                        $::env(FHR_CLOCK_BRANCH_DELAY) * [fhr_manhattan $driver $pin] / double($::fhr_units)}]
      set best [fhr_best_net $pin $nets $target]
      if {$best ne [$hook getNet]} {
        fhr_hook $hook $best $pin
        incr changed
        incr moved
      }
    }
    while {[llength $chain] < $count} {
      lappend chain [fhr_pad_add $pin $pad_master]
      incr changed
    }
    while {[llength $chain] > $count} {
      fhr_pad_remove $pin [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      incr changed
    }
    dict set pads $pin $chain
  }
  global_connect
  global_route -end_incremental
  fhr_refresh
  if {[llength $shown]} {
    set pad_delay [expr {[tcl::mathop::+ {*}$shown] / [llength $shown]}]
  }
  puts [format "clock pads round %d: worst miss %.1f ps, %d changes (%d late pins moved), %.1f ps a pad" \
          $round $worst $changed $moved $pad_delay]
  if {$changed == 0} {
    break
  }
}

# ARRIVALS AND HOLD BEFORE REPAIR
fhr_refresh
foreach {pin hook root wanted_unused target} $hooks {
  if {$hook eq ""} {
    puts [format "clock pin %s: %.1f ps against %.1f ps, %d pads, partition pin at %.1f ps" \
            [[$pin getInst] getName] [fhr_measure $pin] [dict get $wanted $pin] \
            [llength [dict get $pads $pin]] [fhr_arrival $pin]]
    continue
  }
  set driver [fhr_driver [$hook getNet]]
  puts [format "clock pin %s: %.1f ps against %.1f ps, %d pads, on %s at %.1f ps, %.1f um away" \
          [[$pin getInst] getName] [fhr_measure $pin] [dict get $wanted $pin] \
          [llength [dict get $pads $pin]] [[$hook getNet] getName] [fhr_arrival $driver] \
          [expr {[fhr_manhattan $driver $pin] / double($::fhr_units)}]]
}
foreach root $roots {
  set sinks {}
  foreach sink [lindex [fhr_tree $root] 1] {
    set name [[$sink getInst] getName]
    if {[dict exists $::fhr_pin_latency $name]} {
      continue
    }
    if {[dict exists $::fhr_gate_registers $name]} {
      lappend sinks {*}[dict get $::fhr_gate_registers $name]
    } else {
      lappend sinks $sink
    }
  }
  set times [lsort -real [lmap sink $sinks {fhr_arrival $sink}]]
  set count [llength $times]
  puts [format "clock tree %s: %d sinks from %.1f to %.1f ps, 10%% to 90%% from %.1f to %.1f ps" \
          [$root getName] $count [lindex $times 0] [lindex $times end] \
          [lindex $times [expr {$count / 10}]] [lindex $times [expr {$count * 9 / 10}]]]
}
foreach pin $partition_pins {
  puts [format "clock partition %s: pin %.1f ps, registers at %.1f ps with %.1f ps inside" \
          [[$pin getInst] getName] [fhr_arrival $pin] \
          [expr {[fhr_arrival $pin] + $::env(FHR_PARTITION_CLOCK_LATENCY)}] $::env(FHR_PARTITION_CLOCK_LATENCY)]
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
