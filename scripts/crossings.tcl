source [file join [file dirname [info script]] flat_session.tcl]

# First stage of a pointer synchronizer, PREFIX.g_wr_gray_sync[BIT].u_sync.meta, whose bus is
# named after the pointer register PREFIX.wr_gray
set sync_pattern {^(.*)\.g_(wr|rd)_gray_sync\[(\d+)\]\.u_sync\.meta}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# The first stages of a bus as one name, with the bit index as *, or the names themselves where
# they differ in more than the index
proc first_stage {cells} {
  set names [lsort -unique [lmap cell $cells {
    regsub {(g_(wr|rd)_gray_sync)\[\d+\]} [string map {\\ ""} [get_full_name $cell]] {\1[*]}
  }]]
  return [join $names " "]
}

set status [catch {
  load_design
  set corner $::env(FHR_CORNER)
  set data [open [setting FHR_CROSSING_DATA] w]
  puts $data [join {bus launch capture first_stage bits delay_ps skew_ps} \t]
  set instances {}
  if {[info exists ::env(FHR_PARTITION_INSTANCES)]} {
    set instances $::env(FHR_PARTITION_INSTANCES)
  }
  set delay_limit [setting FHR_CROSSING_DELAY_PS]
  set skew_limit [setting FHR_CROSSING_SKEW_PS]
  captured {report_worst_slack -max}

  # BUSES BY NAME
  set buses [dict create]
  foreach cell [get_cells -hierarchical *] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp $sync_pattern $name -> prefix direction bit]} {
      dict set buses "$prefix.${direction}_gray" $bit $cell
    }
  }

  set counts [dict create top 0]
  foreach instance $instances {
    dict set counts $instance 0
  }
  dict for {bus bits} $buses {
    set owner top
    foreach instance $instances {
      if {[string match "$instance/*" $bus]} {
        set owner $instance
      }
    }
    dict incr counts $owner
  }
  set partition_total 0
  foreach instance $instances {
    set count [dict get $counts $instance]
    incr partition_total $count
    judge "count/$corner/$instance" $count "==" [setting FHR_BUSES_PER_PARTITION] buses %d
  }
  if {[llength $instances]} {
    judge "count/$corner/partitions" $partition_total "==" \
      [expr {[llength $instances] * $::env(FHR_BUSES_PER_PARTITION)}] buses %d
  }
  judge "count/$corner/top" [dict get $counts top] "==" [setting FHR_BUSES_TOP] buses %d

  # DELAY AND BIT SKEW
  # The delay runs from the launching register's clock pin to the synchronizer's D pin, on the
  # late path with the SDC's derates. A bit arrives at the launch clock's arrival at that pin
  # plus the delay, so the bit skew counts clock tree differences too. Every corner is judged,
  # and every bus gets a row in the data file, with - for what could not be measured.
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set worst_delay 0.0
    set arrivals {}
    set launch_clocks {}
    set capture_clocks {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set cell [dict get $bits $bit]
      set data_pin [pin_of $cell D]
      lappend capture_clocks {*}[clock_names [pin_of $cell CLK]]
      set ends [find_timing_paths -path_delay max -to $data_pin -group_path_count 20 -endpoint_path_count 20]
      set starts [lsort -unique [lmap end $ends {get_full_name [get_cells -of_objects [get_property $end startpoint]]}]]
      if {[llength $starts] != 1} {
        record MISS "launch/$corner/$bus\[$bit\]" "[llength $starts] starts" "limit one register"
        note "$bus\[$bit\] starts: $starts"
        continue
      }
      set launch [pin_of [get_cells -of_objects [get_property [lindex $ends 0] startpoint]] CLK]
      lappend launch_clocks {*}[clock_names $launch]
      set clock_arrival [get_property $launch arrival_max_rise]
      set arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
      set delay [expr {$arrival - $clock_arrival}]
      set worst_delay [expr {max($worst_delay, $delay)}]
      lappend arrivals $arrival
      note [format "%s\[%s\]: from %s, delay %.1f ps, arrival %.1f ps" $bus $bit [lindex $starts 0] $delay $arrival]
    }
    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    set row [list $bus [join $launch_clocks ,] [join $capture_clocks ,] [first_stage [dict values $bits]] \
      [dict size $bits]]
    if {[llength $arrivals] != [dict size $bits] || [llength $arrivals] < 2} {
      record MISS "bits/$corner/$bus" "[llength $arrivals] of [dict size $bits]" "limit every bit, at least 2"
      puts $data [join [list {*}$row - -] \t]
      continue
    }
    if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1 || $launch_clocks eq $capture_clocks} {
      record MISS "clocks/$corner/$bus" "$launch_clocks>$capture_clocks" "limit one clock to another"
      puts $data [join [list {*}$row - -] \t]
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $data [join [list {*}$row [format %.1f $worst_delay] [format %.1f $skew]] \t]
    set title "$bus ($launch_clocks to $capture_clocks, [llength $arrivals] bits)"
    judge "delay/$corner/$title" $worst_delay "<=" $delay_limit ps
    judge "skew/$corner/$title" $skew "<=" $skew_limit ps
  }
  close $data
} message]
finish $status $message
