# Closing ECO on the routed database. Cells are swapped between threshold flavors, which share
# footprint and pins, so no wire moves: a stronger flavor where a net's slew is over its limit,
# a slower one along a path that misses hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)

# PARASITICS
# The routing does not change, so the final step's extraction serves. Extracting here would
# drop the router's patch wires from the database that this session writes.
read_spef $::env(RESULTS_DIR)/6_0_eco_start.spef

proc fhr_swap {inst flavor} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" target] || $target eq $name} {
    return 0
  }
  if {[get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  puts "ECO: [$inst getName] $name -> $target"
  return 1
}

proc fhr_report {label} {
  puts "ECO $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

fhr_report before
set block [ord::get_db_block]

# SLEW
# Drivers of nets whose slew comes within the margin of the limit take the SLVT flavor. The
# margin is applied as a tighter limit for this step only.
set_max_transition $::env(FHR_ECO_MAX_SLEW) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
puts $slew_report
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      fhr_swap $inst SL
    }
  }
}
fhr_report "after slew"

# HOLD
# Combinational cells on each path within the margin take the RVT flavor, one round at a time
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(FHR_ECO_HOLD_MARGIN) \
               -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[fhr_swap $inst R]} {
        incr swapped
      }
    }
  }
  fhr_report "hold round $round ($swapped swaps)"
  if {$swapped == 0} {
    break
  }
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# NET NAMES
# A net named like an instance makes its SPEF nodes (name:N) read as that instance's pins, so
# such a net is renamed before the final extraction.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "ECO: net $name renamed ${name}_net"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
