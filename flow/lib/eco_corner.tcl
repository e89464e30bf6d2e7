# Threshold swaps after the closing swaps, each step in a session with one corner loaded, as
# the sign-off command times each corner. A session of one corner reads the fast corner's slews
# as the sign-off command does, where the swap sessions with both corners loaded read them
# lower, and only a session of its own loads the typical corner, where the clock-pin slew is
# judged. Port hold at the fast corner reads lower alone than with both corners loaded, and lower
# than the sign-off command reads it, so the hold step errs to the safe side.
#
# FHR_ECO_CORNER_STEP=clock_slew, with the typical corner alone: the driver of each clock net
# whose slew at a pin is over FHR_ECO_CLOCK_SLEW takes the SLVT flavor, one round at a time.
#
# FHR_ECO_CORNER_STEP=hold, with the fast corner alone: cells on each path within the hold margin
# take the RVT flavor, one round at a time, the launching flop too, since a path from a flop's
# QN straight to a port has no other cell. Each swap is listed in FHR_ECO_HOLD_LIST.
#
# FHR_ECO_CORNER_STEP=guard, with the slow corner alone: a listed cell whose outputs have less
# setup slack than twice the setup margin takes its former flavor again.
#
# Flavors share footprint and pins, so no wire moves and the last extraction (FHR_ECO_SPEF)
# serves every session.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(FHR_ECO_INPUT)
load_design $start.odb $start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
read_spef $::env(RESULTS_DIR)/$::env(FHR_ECO_SPEF)

set step $::env(FHR_ECO_CORNER_STEP)
set ::fhr_step $step
set list_file $::env(FHR_ECO_HOLD_LIST)
set corners [get_scenes]
if {[llength $corners] != 1} {
  utl::error FLW 930 "this step needs one corner loaded, not '$corners'"
}

proc fhr_report {label} {
  puts "ECO $::fhr_step $label ([get_scenes]): setup [format %.1f [worst_slack -max]] ps,\
        hold [format %.1f [worst_slack -min]] ps"
}

proc fhr_replace {inst target} {
  set cells [get_lib_cells -quiet */$target]
  if {$cells eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $cells 0]
  return 1
}

set block [ord::get_db_block]
fhr_report before

if {$step eq "clock_slew"} {
  # Every register clock pin is read; a pin whose driver already has the strongest flavor is
  # listed in FHR_ECO_SINK_PINS for the routed fix-up, which moves it to a nearer leaf. The SRAMs'
  # and partitions' clock pins are left out: the SRAM branches keep the clock step's flavors.
  set limit $::env(FHR_ECO_CLOCK_SLEW)
  set listed {}
  for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    set over 0
    set worst 0
    foreach pin [all_registers -clock_pins] {
      if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      incr over
      set worst [expr {max($worst, $slew)}]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [list [sta::sta_to_db_inst [get_cells -of_objects $driver]] $pin $slew]
      }
    }
    puts [format "ECO clock_slew round %d: %d clock pins over %.1f ps, worst %.1f ps" $round $over $limit $worst]
    set swapped 0
    set done {}
    foreach entry $drivers {
      lassign $entry inst pin slew
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_SL" target]} {
        set name "[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin lib_pin_name]"
        if {$name ni $listed} {
          lappend listed $name
          puts [format "ECO clock_slew: %s at %.1f ps, driver %s (%s) has no stronger flavor" $name $slew \
                  [$inst getName] $master]
        }
        continue
      }
      if {$inst in $done} {
        continue
      }
      lappend done $inst
      if {[fhr_replace $inst $target]} {
        puts "ECO clock_slew: [$inst getName] $master -> $target"
        incr swapped
      }
    }
    fhr_report "round $round ($swapped swaps)"
    if {$swapped == 0} {
      break
    }
  }
  set file [open $::env(FHR_ECO_SINK_PINS) w]
  foreach name $listed {
    puts $file $name
  }
  close $file
} elseif {$step eq "hold"} {
  set swaps {}
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $::env(FHR_ECO_HOLD_MARGIN) \
                 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # Paths go stale once a cell is replaced, so their cells are gathered first.
    set insts {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend insts [sta::sta_to_db_inst $cell]
        }
      }
    }
    set swapped 0
    foreach inst [lsort -unique $insts] {
      if {$inst eq "NULL" || [$inst isBlock]} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DHL|DLL|ICG)} $master]} {
        continue
      }
      if {![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_R" target]} {
        continue
      }
      if {[fhr_replace $inst $target]} {
        lappend swaps [list $name $master $target]
        puts "ECO hold: $name $master -> $target"
        incr swapped
      }
    }
    fhr_report "round $round ($swapped swaps)"
    if {$swapped == 0} {
      break
    }
  }
  set file [open $list_file w]
  foreach swap $swaps {
    puts $file [join $swap " "]
  }
  close $file
} elseif {$step eq "guard"} {
  set file [open $list_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set kept 0
  set undone 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    # Names keep their escapes, so the line is split on spaces, not read as a list.
    lassign [regexp -all -inline {\S+} $line] name former target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 931 "listed cell $name is not in the database"
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < 2 * $::env(FHR_ECO_SETUP_MARGIN)} {
      fhr_replace $inst $former
      puts "ECO hold guard: $name back to $former (setup [format %.1f $worst] ps)"
      incr undone
    } else {
      incr kept
    }
  }
  puts "ECO hold guard: $kept swaps kept, $undone undone"
} else {
  utl::error FLW 932 "FHR_ECO_CORNER_STEP must be clock_slew, hold or guard, not '$step'"
}

fhr_report after
report_worst_slack -max
report_worst_slack -min

set output $::env(FHR_ECO_OUTPUT)
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
