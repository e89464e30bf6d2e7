# Routed-design figures for the run table: slack per clock from the extracted parasitics, one
# corner loaded at a time, areas and a picture of the layout.
set corner $::env(FHR_CORNER)
set results $::env(RESULTS_DIR)

define_corners $corner
foreach lib $::env(FHR_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $results/6_final.odb
source $::env(FHR_ROOT)/flow/lib/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
read_spef $results/6_final.spef

set report [open $::env(FHR_REPORT) w]

# SLACK BY CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack -to [get_clocks $name]]
    if {[llength $paths] == 0} {
      puts $report [format "%-7s %-4s %-9s none" $corner $kind $name]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $report [format "%-7s %-4s %-9s %9.1f ps  %s" $corner $kind $name $slack $endpoint]
  }
}
puts $report [format "%-7s tns setup %.1f ps  hold %.1f ps" $corner \
                [total_negative_slack -max] [total_negative_slack -min]]

# AREA AND CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells %d  cell area %.0f um2  core %.0f um2  utilization %.1f%%" \
                $cells $area $core_area [expr {100.0 * $area / $core_area}]]
close $report

# PICTURE
if {$corner eq "slow" && [ord::openroad_gui_compiled]} {
  gui::show "source $::env(FHR_ROOT)/flow/lib/save_layout.tcl" false
}
