# Placed-design figures for the run table: setup and hold slack per clock at each corner,
# utilization and cell counts, and a picture of the placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(FHR_REPORT)
set report [open $out w]

# SLACK BY CLOCK
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach kind {max min} {
      set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack -to [get_clocks $name]]
      if {[llength $paths] == 0} {
        puts $report [format "%-5s %-4s %-9s none" $corner $kind $name]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      puts $report [format "%-5s %-4s %-9s %9.1f ps  %s" $corner $kind $name $slack $endpoint]
    }
  }
}

# TOTALS
foreach corner {slow fast} {
  set setup_tns [total_negative_slack -corner $corner -max]
  set hold_tns [total_negative_slack -corner $corner -min]
  puts $report [format "%-5s tns setup %.1f ps  hold %.1f ps" $corner $setup_tns $hold_tns]
}

# AREA AND CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells %d  cell area %.0f um2  core %.0f um2" $cells $area $core_area]
close $report

# PICTURE
if {[ord::openroad_gui_compiled]} {
  gui::show "source $::env(FHR_ROOT)/flow/lib/save_placement.tcl" false
}
