# Ports that match a pattern, in bus order from the highest bit down
proc fhr_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    set group [lsort -dictionary -decreasing $group]
    lappend names {*}$group
  }
  return $names
}

# Spread pins evenly along a west or east edge between two heights, north to south.
# Pins go on M4 and are snapped to its tracks by place_pin.
proc fhr_place_edge {edge names y_north y_south} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$edge eq "west"} {
    set x [expr {[$die xMin] / double($dbu)}]
  } else {
    set x [expr {[$die xMax] / double($dbu)}]
  }
  set pitch [expr {($y_north - $y_south) / double($count)}]
  set index 0
  foreach name $names {
    set y [expr {$y_north - ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
    incr index
  }
}

# Spread pins along the north or south edge between two x positions, west to east, on M5
proc fhr_place_row {edge names x_west x_east} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu)}]
  } else {
    set y [expr {[$die yMin] / double($dbu)}]
  }
  set pitch [expr {($x_east - $x_west) / double($count)}]
  set index 0
  foreach name $names {
    set x [expr {$x_west + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
    incr index
  }
}
