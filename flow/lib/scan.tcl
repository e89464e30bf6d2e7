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

# SI of each flop in turn from the net given, and the last QN net back
proc fhr_stitch_list {net flops} {
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

proc fhr_nearest {flops bterm {skip_first_stage 0}} {
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {$skip_first_stage && [fhr_first_stage $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# LANE SEGMENTS
# Each chain of FHR_SCAN_SEGMENTS (bit, lane instance, lane chain) runs from its scan_in port
# through top flops into the lane's chain, and from the lane's scan_out through more top flops
# to its scan_out port. The lane pins stand up to 380 um from the ports, so a port never meets
# a lane pin directly. Each segment takes a tenth of the root's flops (rounded down), a band of
# the location order, and the flops nearest the ports end the chains, one at each end. The
# flops left over form the root's own chain, which the caller stitches.
proc fhr_scan_segments {flops} {
  set block [ord::get_db_block]
  set segment [expr {[llength $flops] / 10}]
  set pool $flops
  set lanes {}
  foreach {bit lane index} $::env(FHR_SCAN_SEGMENTS) {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
      utl::error FLW 916 "scan segment $bit: no instance $lane"
    }
    set lane_in [$inst findITerm "scan_in\[$index\]"]
    lassign [fhr_iterm_location $lane_in] x y
    lappend lanes [list $y $bit $inst $index]
  }

  # Chain ends first, so that no port waits on a distant flop. The root's own chain takes its
  # ends here too.
  set bits [lmap entry $lanes {lindex $entry 1}]
  foreach {bit root} $::env(FHR_SCAN_CHAINS) {
    if {$root eq $::env(FHR_SCAN_SEGMENT_ROOT)} {
      set own_bit $bit
      lappend bits $bit
    }
  }
  set ends [dict create]
  foreach bit $bits {
    set head [fhr_nearest $pool [$block findBTerm "scan_in\[$bit\]"]]
    set pool [lsearch -all -inline -not -exact $pool $head]
    set tail [fhr_nearest $pool [$block findBTerm "scan_out\[$bit\]"] 1]
    set pool [lsearch -all -inline -not -exact $pool $tail]
    dict set ends $bit [list $head $tail]
  }

  # Bands of the location order, north to south: two for each lane from the north, with the
  # root's own chain keeping the middle of the order
  set order [fhr_chain_order $pool]
  set bands {}
  for {set band 0} {$band < 4} {incr band} {
    lappend bands [lrange $order [expr {$band * $segment}] [expr {($band + 1) * $segment - 1}]]
  }
  for {set band 4} {$band > 0} {incr band -1} {
    lappend bands [lrange $order end-[expr {$band * $segment - 1}] end-[expr {($band - 1) * $segment}]]
  }
  set own [concat [lrange $order [expr {4 * $segment}] end-[expr {4 * $segment}]] [dict get $ends $own_bit]]
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $lanes] {
    lassign $entry y bit inst index
    lassign [dict get $ends $bit] head tail
    set before [lindex $bands [expr {2 * $count}]]
    set after [lindex $bands [expr {2 * $count + 1}]]
    incr count

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set lane_in [$inst findITerm "scan_in\[$index\]"]
    set lane_out [$inst findITerm "scan_out\[$index\]"]

    set net [fhr_stitch_list [$scan_in getNet] [list $head {*}$before]]
    $lane_in disconnect
    $lane_in connect $net
    # The lane's output net was the port's and keeps its name, scan_out[N], which a Verilog
    # netlist reads as the port's bit: route-7's netlist joined the lane pin to the port. It
    # takes a name of its own before the port leaves it.
    set lane_net [$lane_out getNet]
    $lane_net rename "scan_segment_out_$bit"
    set net [fhr_stitch_list $lane_net [list {*}$after $tail]]
    $scan_out disconnect
    $scan_out connect $net
    utl::info FLW 917 "chain $bit: [expr {[llength $before] + 1}] top flops, [$inst getName] chain $index,\
      [expr {[llength $after] + 1}] top flops"
  }
  return $own
}

proc fhr_iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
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

  if {[info exists ::env(FHR_SCAN_SEGMENTS)]} {
    set root $::env(FHR_SCAN_SEGMENT_ROOT)
    dict set domains $root [fhr_scan_segments [dict get $domains $root]]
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

    # A chain must not end on the first stage of a synchronizer. With lane segments, the flops
    # nearest the ports end each chain too.
    if {[info exists ::env(FHR_SCAN_SEGMENTS)] && [llength $chain] > 2} {
      set head [fhr_nearest $chain $scan_in]
      set chain [lsearch -all -inline -not -exact $chain $head]
      set tail [fhr_nearest $chain $scan_out 1]
      set chain [list $head {*}[lsearch -all -inline -not -exact $chain $tail] $tail]
    } else {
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
