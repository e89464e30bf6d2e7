source [file join [file dirname [info script]] flat_session.tcl]

proc worst_paths {clock side} {
  return [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0.0]
}

set status [catch {
  load_design
  set mode $::env(FHR_MODE)
  set corner $::env(FHR_CORNER)

  # SLACK BY CLOCK
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack]
      set item "$check/$mode/$corner/$clock"
      if {![llength $ends]} {
        record MISS $item "no paths" "limit >= 0.0 ps"
        continue
      }
      set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      judge $item $worst ">=" 0.0 ps
      if {$worst < 0.0} {
        set failing [llength [worst_paths $clock $side]]
        note "$item: $failing endpoints with negative slack"
      }
      note [captured {report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 3 \
                        -endpoint_path_count 1 -format full_clock_expanded -digits 1}]
    }
  }
} message]
finish $status $message
