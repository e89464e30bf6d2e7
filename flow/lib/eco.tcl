# Closing ECO on the routed database. Cells are swapped between threshold flavors, which share
# footprint and pins, so no wire moves: a stronger flavor where a net's slew is over its limit
# or along a path that misses setup, a slower one along a path that misses hold. At the top it
# follows the shift-mode swaps (eco_shift.tcl), whose database and extraction it starts from.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(FHR_ECO_INPUT)
load_design $start.odb $start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)

# PARASITICS
# The routing does not change, so the last extraction serves. Extracting here would drop the
# router's patch wires from the database that this session writes.
read_spef $::env(RESULTS_DIR)/$start.spef

# Registers are swapped only where asked: a scan flop's QN drives its net alone, and only
# its flavor can strengthen that driver without moving a wire.
proc fhr_swap {cell flavor {registers 0}} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isBlock]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL|ICG)} $name] || (!$registers && [regexp {^(SDF|DFF)} $name])} {
    return 0
  }
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" target] || $target eq $name} {
    return 0
  }
  if {[get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  puts "ECO: [$inst getName] $name -> $target"
  return 1
}

# The cells along each path, gathered before any swap, since a swap or a question for hold
# slack leaves the paths stale. With a margin, a cell whose hold slack is under it is left out.
proc fhr_path_cells {paths {hold_margin ""}} {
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
    if {$hold_margin ne ""} {
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack ne "" && $hold_slack < $hold_margin} {
        continue
      }
    }
    lappend cells $cell
  }
  return [lsort -unique $cells]
}

proc fhr_report {label} {
  puts "ECO $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

fhr_report before
set block [ord::get_db_block]

# SLEW
# Drivers of nets whose slew comes within the margin of the limit take the SLVT flavor, flops
# too. The margin is applied as a tighter limit for this step only.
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
    fhr_swap [get_cells -of_objects $driver] SL 1
  }
}
fhr_report "after slew"

# SETUP
# Combinational cells on each path that misses setup by less than the margin take the SLVT
# flavor, unless a hold path through the cell has less than the hold margin, one round at a time
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $::env(FHR_ECO_SETUP_MARGIN) \
               -group_path_count 400 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach cell [fhr_path_cells $paths [expr {$::env(FHR_ECO_HOLD_MARGIN) + 10}]] {
    incr swapped [fhr_swap $cell SL]
  }
  fhr_report "setup round $round ($swapped swaps)"
  if {$swapped == 0} {
    break
  }
}

# HOLD
# Cells on each path within the margin take the RVT flavor, one round at a time. The launching
# flop counts too, since a path from a flop's QN straight to a partition pin has no other cell.
# A cell whose outputs have less setup slack than twice the setup margin is left out.
proc fhr_setup_slack {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(FHR_ECO_HOLD_MARGIN) \
               -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach cell [fhr_path_cells $paths] {
    set slack [fhr_setup_slack $cell]
    if {$slack ne "" && $slack < 2 * $::env(FHR_ECO_SETUP_MARGIN)} {
      continue
    }
    incr swapped [fhr_swap $cell R 1]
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

set output [expr {[info exists ::env(FHR_ECO_OUTPUT)] ? $::env(FHR_ECO_OUTPUT) : "6_1_fill"}]
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
