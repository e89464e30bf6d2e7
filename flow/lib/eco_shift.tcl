# Shift-mode setup on the routed database. The scan reset bypass hands the core reset
# register to the readout FIFOs and the register file in one path, which the crossing bound
# holds to 1 ns in shift mode, while the flow repairs functional mode only. Cells along paths
# that miss take the SLVT flavor, which shares footprint and pins, so no wire moves. A cell
# whose hold slack at the fast corner is under the margin keeps its flavor.
# The functional SDC is kept out of this session, since its referenced port delays cannot be
# replaced by the shift mode's.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(FHR_ECO_INPUT)
read_db $::env(RESULTS_DIR)/$start.odb
set ::clock_tree_built 1
read_sdc $::env(FHR_ECO_SHIFT_SDC)
read_spef $::env(RESULTS_DIR)/$start.spef

set block [ord::get_db_block]
puts "ECO shift before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $::env(FHR_ECO_SETUP_MARGIN) \
               -group_path_count 400 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # Paths go stale once a cell is replaced or hold slack is asked for, so their pins are
  # gathered first
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set cells {}
  foreach pin [lsort -unique $pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $::env(FHR_ECO_HOLD_MARGIN) + 10} {
      continue
    }
    lappend cells $cell
  }
  set swapped 0
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      continue
    }
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    puts "ECO shift: [$inst getName] $master -> $target"
    incr swapped
  }
  puts "ECO shift round $round ($swapped swaps): setup [format %.1f [worst_slack -max]] ps"
  if {$swapped == 0} {
    break
  }
}
puts "ECO shift after: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
file copy -force $::env(RESULTS_DIR)/$start.sdc $::env(RESULTS_DIR)/6_0_eco_shift.sdc
file copy -force $::env(RESULTS_DIR)/$start.spef $::env(RESULTS_DIR)/6_0_eco_shift.spef
