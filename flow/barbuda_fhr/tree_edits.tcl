# Edits of the built clock trees, sourced by clock.tcl once the SRAMs and the stand-in gate root
# hang on the register tree and before timing repair, which legalises the new buffers.
#
# The first routed top (route-2, with its closing ECO eco-1) showed three kinds of clock defect
# that the tree builder leaves:
# - partition clock pins at the end of long top wires: one BUFx16f drove the tx_clk pins of two
#   partitions up to 149 um away, with 238 ps of slew at the pins at FF, which the partitions'
#   timing views, with their fixed internal latency, don't count; flat timing then missed hold
#   into the partitions by up to 54 ps;
# - a register clock pin left on an upper tree net, 67 um from its driver (clock-pin slew
#   143 ps against 60 ps);
# - a port register behind a clock gate that hangs below balancing delay buffers (port skew
#   54 ps against 50 ps).
# The first is mended in pin_buffers.tcl, earlier in clock.tcl. Settings here: FHR_SINK_REACH (um),
# FHR_LEAF_REACH (um) and FHR_PORT_SKEW_SHARE.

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

# PARTITION CLOCK PINS
# Their buffers come earlier, before the register tree delay (pin_buffers.tcl).

# CLOCK SINKS ON UPPER NETS
# A register clock pin on a tree builder's net (clkbuf_*) that also drives tree buffers, further
# than the reach from its driver, moves to the nearest leaf net below that net.
set sink_reach $::env(FHR_SINK_REACH)
set ::fhr_sink_moves 0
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
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[fhr_is_buffer $inst]} {
      incr drives_buffers
    } elseif {[fhr_is_register $inst] && [fhr_distance_um $driver $iterm] > $sink_reach} {
      lappend far $iterm
    }
  }
  if {!$drives_buffers || ![llength $far]} {
    continue
  }
  set leaves [fhr_leaf_nets $net]
  foreach iterm $far {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set distance [fhr_distance_um [fhr_driver $leaf] $iterm]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set from [$net getName]
    set distance [fhr_distance_um $driver $iterm]
    $iterm disconnect
    $iterm connect $best
    incr ::fhr_sink_moves
    puts [format "tree edit: clock pin %s/%s moves from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $from $distance [$best getName] $best_distance]
  }
}
puts "tree edit: $::fhr_sink_moves register clock pins moved off upper tree nets"

# REGISTERS FAR FROM THEIR LEAF BUFFER
# The tree builder can cluster registers along a long edge: on route-3 one clk_smp port register
# stood 128 um from its leaf buffer, with 86 ps of slew at its clock pin at TT against 60 ps.
# Register clock pins further than the reach (FHR_LEAF_REACH) from a leaf buffer move to a new
# buffer of the same cell, placed at their mean position and fed from the leaf buffer's own
# input net, so that they keep the same number of tree stages.
set leaf_reach $::env(FHR_LEAF_REACH)
set ::fhr_leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [fhr_driver $net]
  if {$driver eq "" || ![fhr_is_buffer [$driver getInst]]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [fhr_is_register [$iterm getInst]] &&
        [fhr_distance_um $driver $iterm] > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set leaf [$driver getInst]
  set upper [[$leaf findITerm A] getNet]
  if {$upper eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [fhr_iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$leaf getMaster]
  set name "clkbuf_far_[incr ::fhr_leaf_splits]_[$net getName]"
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    puts [format "tree edit: clock pin %s/%s, %.1f um from %s, moves to %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [fhr_distance_um $driver $iterm] [$leaf getName] $name]
    $iterm disconnect
    $iterm connect $branch
  }
  set count [llength $far]
  $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                      [expr {$sum_y / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}
global_connect
puts "tree edit: $::fhr_leaf_splits leaf buffers added for registers far from theirs"

# PORT REGISTERS BEHIND LATE CLOCK GATES
# Sign-off holds registers on port paths within 5% of the period or 30 ps, the larger, of their
# clock's mean arrival. A register that arrives later than a share of that (FHR_PORT_SKEW_SHARE)
# at the slow corner, behind a clock gate whose clock pin hangs below balancing delay buffers,
# gets its gate moved up past as many of them as bring it back within the share.
fhr_refresh

# The timer's pin of a database pin (whose name escapes the brackets, as get_pins reads them)
proc fhr_sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

set port_regs {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
                -endpoint_path_count 20 -unique_paths_to_endpoint] {
  lappend port_regs [get_property $path startpoint]
}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
                -endpoint_path_count 1] {
  lappend port_regs [get_property $path endpoint]
}
set port_insts [dict create]
foreach pin $port_regs {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [fhr_is_register $inst]} {
    dict set port_insts [$inst getName] $inst
  }
}
puts "tree edit: [dict size $port_insts] registers on port paths"
set moved_gates {}
set means [dict create]
dict for {name inst} $port_insts {
  set clk_pin [fhr_sta_pin [$inst findITerm CLK]]
  foreach clock [get_property $clk_pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [mean_clock_arrival $clock_name slow]
    }
    set mean [dict get $means $clock_name]
    set margin [expr {$::env(FHR_PORT_SKEW_SHARE) * max(0.05 * [get_property $clock period], 30.0)}]
    set arrival [get_property $clk_pin arrival_max_rise]
    set excess [expr {$arrival - $mean - $margin}]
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
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        break
      }
      if {![fhr_is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$gate eq "" || [$gate getName] in $moved_gates} {
      puts [format "tree edit: port register %s arrives %.1f ps after the mean of %s, with no gate to move" \
              $name [expr {$arrival - $mean}] $clock_name]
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
      puts [format "tree edit: port register %s arrives %.1f ps after the mean of %s behind %s, with no delay buffer to pass" \
              $name [expr {$arrival - $mean}] $clock_name [$gate getName]]
      continue
    }
    set from [[$gate_clk getNet] getName]
    $gate_clk disconnect
    $gate_clk connect $target
    lappend moved_gates [$gate getName]
    puts [format "tree edit: port register %s arrives %.1f ps after the mean of %s; %s/CLK moves from %s to %s" \
            $name [expr {$arrival - $mean}] $clock_name [$gate getName] $from [$target getName]]
  }
}
puts "tree edit: [llength $moved_gates] clock gates moved up their branch"

# PARTITION CLOCK BALANCE
# For each clock of FHR_PARTITION_LATENCY (clock, then the partition's insertion from its pin to
# its registers in ps at the slow corner), the partitions' clock pins are delayed to the latest
# of them, and the top's own registers of that clock to that pin arrival plus the partition's
# insertion, with buffers of FHR_BALANCE_BUFFER. The tree builder balances the top's registers
# against the partitions' pins and leaves out the partitions' insertion: on route-4, flat timing
# read the top's 12 tx_clk registers at 230 ps and the partitions' ones at 307 to 384 ps (tx_clk
# skew 153.5 ps against 100 ps). The routed top read the partitions' tx_clk pins at 211 to
# 277 ps, where the estimate here had read 233 to 247 ps, so the balance of the pins holds only
# as far as the estimate does.
set balance_buffer [[ord::get_db] findMaster $::env(FHR_BALANCE_BUFFER)]
set ::fhr_balance_tolerance 8.0
set ::fhr_balance_buffers 0

proc fhr_has_clock {iterm clock} {
  return [expr {[lsearch -exact [lmap seen [get_property [fhr_sta_pin $iterm] clocks] {get_name $seen}] $clock] >= 0}]
}

# One buffer of the master between CUT's net and CUT, at the net driver's place
proc fhr_insert_before {cut master stem} {
  set block [ord::get_db_block]
  set net [$cut getNet]
  set driver [fhr_driver $net]
  set name "clkbuf_bal_[incr ::fhr_balance_buffers]_$stem"
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $cut disconnect
  $cut connect $branch
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers ahead of CUT until the median arrival of SINKS reaches TARGET (ps), at most 16. The
# first buffer gives the delay of one, the rest are added together, and a last one if short.
proc fhr_delay_to {cut sinks target master stem} {
  fhr_refresh
  set before [fhr_median $sinks]
  set now $before
  set added 0
  if {$now < $target - $::fhr_balance_tolerance} {
    fhr_insert_before $cut $master $stem
    incr added
    fhr_refresh
    set now [fhr_median $sinks]
    set step [expr {max($now - $before, 1.0)}]
    set more [expr {min(round(($target - $now) / $step), 16 - $added)}]
    for {set i 0} {$i < $more} {incr i} {
      fhr_insert_before $cut $master $stem
      incr added
    }
    fhr_refresh
    set now [fhr_median $sinks]
    while {$now < $target - $::fhr_balance_tolerance && $added < 16} {
      fhr_insert_before $cut $master $stem
      incr added
      fhr_refresh
      set now [fhr_median $sinks]
    }
  }
  puts [format "tree edit: %s: %d buffers, %.1f ps to %.1f ps against %.1f ps" \
          $stem $added $before $now $target]
}

foreach {clock latency} $::env(FHR_PARTITION_LATENCY) {
  fhr_refresh
  set pins {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK" &&
          [fhr_has_clock $iterm $clock]} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    error "partition clock balance: no partition pin of $clock"
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {fhr_arrival $pin}]]
  foreach pin $pins {
    regsub -all {[^A-Za-z0-9_]} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _ stem
    fhr_delay_to $pin [list $pin] $latest $balance_buffer $stem
  }
  fhr_refresh
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {fhr_arrival $pin}]]
  set target [expr {$latest + $latency}]

  # The top's registers, by the net that clocks them: a leaf net that clocks only registers is
  # delayed at its driver's input, any other register at its own clock pin.
  set by_net [dict create]
  foreach clk_pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $clk_pin]
    if {$iterm eq "NULL" || ![fhr_is_register [$iterm getInst]]} {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  puts [format "tree edit: %s: partition pins up to %.1f ps, top registers wanted at %.1f ps" \
          $clock $latest $target]
  dict for {net_name sinks} $by_net {
    set net [$block findNet $net_name]
    set driver [fhr_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [fhr_is_buffer [$driver getInst]] && [llength $loads] == [llength $sinks]} {
      regsub -all {[^A-Za-z0-9_]} $net_name _ stem
      fhr_delay_to [[$driver getInst] findITerm A] $sinks $target $balance_buffer $stem
    } else {
      foreach sink $sinks {
        regsub -all {[^A-Za-z0-9_]} [[$sink getInst] getName] _ stem
        fhr_delay_to $sink [list $sink] $target $balance_buffer $stem
      }
    }
  }
}
global_connect
puts "tree edit: $::fhr_balance_buffers partition clock balance buffers"
