# Scan chains, one per clock domain. The chain of each domain is named by the clock port that
# feeds it and by its bit of scan_in and scan_out (FHR_SCAN_CHAINS, pairs of bit and clock root).
# At the top a root may also be an instance pin (u_lane0/scan_out[0]), which stitches a lane's
# own chain through the top's ports.

# CLOCK ROOT OF A FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to a port.
proc fhr_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOP SWAP
# DFFHQNx1, x2 and x3 become SDFHx1, x2 and x3 of the same threshold flavour. The instance keeps
# its name, location and nets. SE goes to scan_en, SI stays open until the chains are stitched.
proc fhr_scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en has no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach term {CLK D QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    incr swapped
  }
  utl::info FLW 911 "$swapped flops replaced by scan flops"
}

# CHAIN ORDER
# Points {x y item} are ordered in rows of 5 um, west to east and east to west in turn, from the
# north.
proc fhr_snake_order {points} {
  set rows [dict create]
  foreach point $points {
    lassign $point x y item
    dict lappend rows [expr {-int($y / 5000)}] [list $x $item]
  }
  set ordered {}
  set flip 0
  foreach band [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $band]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 1]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# The flops behind one clock gate stay together in the chain. The tree clocks each gate's
# branch apart from the free one, so every step between branches costs a hold repair.
proc fhr_chain_order {insts} {
  set branches [dict create]
  foreach inst $insts {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
  }
  set chain {}
  foreach net [fhr_snake_order $centres] {
    set points {}
    foreach inst [dict get $branches $net] {
      lappend points [list {*}[$inst getLocation] $inst]
    }
    lappend chain {*}[fhr_snake_order $points]
  }
  return $chain
}

# First stages of the synchronizers are named meta or meta_n, with a bit index in a bus, and
# synthesis appends the flop type (u_sync.meta$_DFF_P_)
proc fhr_first_stage {inst} {
  return [regexp {\.meta(_n)?(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# STITCHING
proc fhr_scan_stitch {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [fhr_clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
  }

  foreach {bit root} $::env(FHR_SCAN_CHAINS) {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 912 "scan_in or scan_out bit $bit is missing"
    }
    if {![dict exists $domains $root]} {
      utl::warn FLW 913 "chain $bit: no scan flop is clocked from $root"
      continue
    }
    set chain [fhr_chain_order [dict get $domains $root]]
    dict unset domains $root

    # A chain must not end on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    if {[fhr_first_stage [lindex $chain $last]]} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![fhr_first_stage [lindex $chain $index]]} {
          set flop [lindex $chain $index]
          set chain [lreplace $chain $index $index]
          lappend chain $flop
          break
        }
      }
    }

    set previous [$scan_in getNet]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. Its tie cell is dropped and the port moves to the last QN net.
    set old_net [$scan_out getNet]
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 914 "chain $bit ($root): [llength $chain] flops"
  }

  foreach root [dict keys $domains] {
    utl::error FLW 915 "[llength [dict get $domains $root]] scan flops on $root belong to no chain"
  }
}
