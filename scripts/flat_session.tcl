# RESULTS
set ::results {}
set ::details {}
set ::failed 0
set ::loaded_items 0

proc record {verdict item figure limit} {
  set line [format "%-4s  %-52s %10s   %s" $verdict $item $figure $limit]
  puts $line
  lappend ::results $line
  if {$verdict ni {PASS INFO}} {
    set ::failed 1
  }
}

proc judge {item value relation limit unit {form %.1f}} {
  set verdict [expr {[expr "$value $relation $limit"] ? "PASS" : "MISS"}]
  record $verdict $item "[format $form $value] $unit" "limit $relation $limit $unit"
}

proc note {text} {
  lappend ::details $text
}

# A check that stops on an error or measures nothing fails, and its report says why.
proc finish {status message} {
  if {$status != 0} {
    record MISS "run" "error" "must complete"
    note "ERROR: $message"
  }
  if {$status == 0 && [llength $::results] <= $::loaded_items} {
    record MISS "run" "empty" "must measure something"
  }
  set verdict [expr {$::failed ? "FAILED" : "PASSED"}]
  set title "$::env(FHR_CHECK) $::env(FHR_MODE) $::env(FHR_CORNER)"
  set stream [open $::env(FHR_REPORT) w]
  puts $stream "$title: $verdict"
  puts $stream ""
  puts $stream [join $::results \n]
  puts $stream ""
  puts $stream [join $::details \n]
  close $stream
  puts "$title: $verdict"
  exit $::failed
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
  return $path
}

proc captured {script} {
  with_output_to_variable text [list uplevel 2 $script]
  return $text
}

# DESIGN
# FHR_NETLISTS lists the partition's netlist ahead of the top's, or one netlist for a level
# read alone. FHR_SPEF is one flat file from stitch_spef.py, so that every net that crosses
# into a partition carries the wires of both sides.
proc load_design {} {
  foreach library [setting FHR_LIBS] {
    read_liberty [input_file $library]
  }
  foreach netlist [setting FHR_NETLISTS] {
    read_verilog [input_file $netlist]
  }
  link_design [setting FHR_TOP]

  # Cells without Liberty are linked as black boxes. Only physical cells such as taps may
  # have none, and they connect nothing.
  set blind 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      incr blind
      note "no Liberty view: [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  record [expr {$blind ? "MISS" : "PASS"}] "link/cells_without_liberty" $blind "limit 0"

  # The SDC picks its reference registers on the propagated tree, so the parasitics come
  # first. They are read again afterwards, because a load set later is timed wrongly until then.
  set spef [input_file [setting FHR_SPEF]]
  read_spef $spef
  set ::clock_tree_built 1
  foreach sdc [setting FHR_SDC] {
    read_sdc [input_file $sdc]
  }
  read_spef $spef
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, as scan_mode holds it in
  # shift mode, and every register behind it goes untimed. SE is set to 0 here instead. The gate
  # then passes the clock with the same delay, and only its enable gains a gating check.
  set test_enables {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend test_enables $pin
      }
    }
  }
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
  }
  captured {report_worst_slack -max}

  # Every register clock pin must see a clock edge.
  set untimed 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      incr untimed
      if {$untimed <= 20} {
        note "no clock arrival: [get_full_name $pin]"
      }
    }
  }
  record [expr {$untimed ? "MISS" : "PASS"}] "clocks/register_pins_without_arrival" $untimed "limit 0"

  # Every driver with a load must be annotated in full.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed annotation report: $text"
  }
  set section none
  set loaded 0
  foreach line [split $text \n] {
    if {[string match "Found * partially*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section none
    } elseif {$section eq "none" && [string match " *" $line] && ![string match "  *" $line]} {
      set driver [get_pins -quiet [string trim $line]]
      if {$driver eq ""} {
        set driver [get_ports -quiet [string trim $line]]
      }
      if {$driver eq ""} {
        error "unparsed driver name in the annotation report: $line"
      }
      set net [get_nets -quiet -of_objects $driver]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        note "unannotated driver with loads: [string trim $line]"
      }
    }
  }
  set missing [expr {$loaded + $partial}]
  if {$partial} {
    note $text
  }
  record [expr {$missing ? "MISS" : "PASS"}] "parasitics/drivers_not_annotated" $missing "limit 0"
  set ::loaded_items [llength $::results]
}
