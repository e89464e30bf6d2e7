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
  # Nets named in FHR_ECO_RIP_NETS lose their wires as well: nets whose pins the router found
  # without access (DRT-1231) in an earlier try of the same round, though no cell near them
  # changed. A retry in the same session, after the error, is not clean (see below).
  if {[info exists ::env(FHR_ECO_RIP_NETS)]} {
    foreach name $::env(FHR_ECO_RIP_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        error "ECO $label: FHR_ECO_RIP_NETS names $name, which is not a net"
      }
      dict set changed $name 1
    }
  }
  # FHR_ECO_REROUTE_ALL=1 takes the wires off every net and keeps the global route's guides,
  # so that the router's pin access sees no old wire. On route-21's top, routing the changed nets
  # alone among the old wires stopped three times on DRT-1231 at pins of untouched nets, from
  # 12 to 80 minutes into the route.
  if {[info exists ::env(FHR_ECO_REROUTE_ALL)] && $::env(FHR_ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set changed [$net getName] 1
      }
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
    # The pins without access: their nets lose their wires and the router runs again. On the
    # top's route-21 two such retries stood at 712 violations at 40% and 1,060 at 10% of their
    # first pass, where a fresh session had none at 10%: name the nets in FHR_ECO_RIP_NETS, or
    # set FHR_ECO_REROUTE_ALL, and run the step again.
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
