source [file join [file dirname [info script]] flat_session.tcl]

# Rising arrival at every register and macro clock pin that the clock reaches, in ps from its
# port, without derates. Clock gates are part of the tree, not sinks.
proc sink_arrivals {clock} {
  set ::macro_sinks {}
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        continue
      }
      if {[lsearch -exact [lmap seen [get_property $pin clocks] {get_name $seen}] $clock] >= 0} {
        dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
        lappend ::macro_sinks [get_full_name $pin]
      }
    }
  }
  return $sinks
}

# A register is gated when its clock net, followed back through tree buffers, comes from a gate
proc gated {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match "ICG*" $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $cell]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return 0
}

# Sink counts in bins of 10 ps, as a text histogram
proc histogram {times} {
  set bins [dict create]
  foreach time $times {
    dict incr bins [expr {10 * int(floor($time / 10.0))}]
  }
  set text {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend text "$bin:[dict get $bins $bin]"
  }
  return [join $text " "]
}

proc spread {sinks} {
  set times [dict values $sinks]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set status [catch {
  load_design
  set corner $::env(FHR_CORNER)
  set scope flat
  if {[info exists ::env(FHR_SCOPE)]} {
    set scope $::env(FHR_SCOPE)
  }
  set instances {}
  if {[info exists ::env(FHR_PARTITION_INSTANCES)]} {
    set instances $::env(FHR_PARTITION_INSTANCES)
  }

  # The targets describe the tree itself, so the SDC's derates are taken off.
  unset_timing_derate
  captured {report_worst_slack -max}

  # FHR_CLOCK_LIMITS holds clock, skew limit and insertion limit in ps, per clock.
  foreach {clock skew_limit insertion_limit} [setting FHR_CLOCK_LIMITS] {
    set sinks [sink_arrivals $clock]
    if {![dict size $sinks]} {
      record MISS "$scope/sinks/$corner/$clock" "none" "limit > 0"
      continue
    }
    lassign [spread $sinks] earliest latest
    judge "$scope/insertion/$corner/$clock" $latest "<=" $insertion_limit ps
    judge "$scope/skew/$corner/$clock" [expr {$latest - $earliest}] "<=" $skew_limit ps
    note [format "%s: %d sinks, earliest %.1f ps, latest %.1f ps" $clock [dict size $sinks] $earliest $latest]

    # Where the spread comes from: each partition copy, the top's SRAM clock pins and the top's
    # own registers
    if {[llength $instances]} {
      set groups [dict create]
      dict for {pin time} $sinks {
        set owner [expr {$pin in $::macro_sinks ? "top_sram" : "top"}]
        foreach instance $instances {
          if {[string match "$instance/*" $pin]} {
            set owner $instance
          }
        }
        if {$owner eq "top" && [gated [get_pins $pin]]} {
          set owner top_gated
        }
        dict set groups $owner $pin $time
      }
      dict for {owner members} $groups {
        lassign [spread $members] first last
        record INFO "$scope/spread/$corner/$clock/$owner" [format "%.1f ps" [expr {$last - $first}]] \
          [format "%d sinks, %.1f to %.1f ps" [dict size $members] $first $last]
        note "  histogram $clock $owner (10 ps bins, start:count): [histogram [dict values $members]]"
      }
    }
    set order [lsort -real -stride 2 -index 1 $sinks]
    note "  earliest: [lrange $order 0 1]"
    note "  latest:   [lrange $order end-1 end]"
  }
} message]
finish $status $message
