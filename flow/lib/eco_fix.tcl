# Routed fix-up of the top after the threshold swaps, for the few misses that need new wires:
# nets that the router left with a violation and, where their settings are given, register clock
# pins far from their leaf buffer (FHR_ECO_SINK_REACH) and slew (FHR_ECO_SLEW_MARGIN). Each edit
# is small, so one round of the router on the changed nets serves.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(FHR_ECO_INPUT)
load_design $start.odb $start.sdc
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
if {[info exists ::env(FHR_ECO_TIMING_TCL)]} {
  source $::env(FHR_ECO_TIMING_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The swaps moved no wire, so the extraction of the routed database serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FHR_ECO_SPEF)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(FHR_ROOT)/flow/lib/eco_round.tcl

fhr_report before
remove_fillers
fhr_begin_round

# ROUTER VIOLATIONS
# Every net that the router's last report names loses its wires and is routed again. Where a
# violation touches a block, the router had stacked vias on the block's edge pin into the
# block's obstruction, so that layer is blocked around the violation until the route is done.
set rerouted {}
set blockages {}
set report [open $::env(FHR_ECO_DRC_REPORT)]
set text [read $report]
close $report
foreach {entry sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
  foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $rerouted} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  if {[regexp {inst:} $sources]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set margin [expr {round(0.5 * $units)}]
    set blockage [odb::dbObstruction_create $block $tech_layer \
                    [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin / 5}] \
                    [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin / 5}]]
    lappend blockages $blockage
    puts "ECO: $layer blocked around ($x0, $y0) - ($x1, $y1) for the route"
  }
}
puts "ECO: [llength $rerouted] nets with router violations lose their wires: [join $rerouted {, }]"

# FAR CLOCK SINKS
# A register clock pin further than the reach from its tree buffer, or listed in the file that
# FHR_ECO_SINK_PINS names (the clock pins over the slew limit whose driver has no stronger
# flavor), moves to the nearest leaf net of the same tree, or gets a buffer of its own where its
# own net's buffer is the nearest. The tree builder names the nets clknet_leaf_N_ROOT and
# clknet_L_N__leaf_ROOT.
set sink_pins {}
if {[info exists ::env(FHR_ECO_SINK_PINS)]} {
  set file [open $::env(FHR_ECO_SINK_PINS)]
  set sink_pins [regexp -all -inline {\S+} [read $file]]
  close $file
  puts "ECO: [llength $sink_pins] listed clock pins: [join $sink_pins {, }]"
}
if {[info exists ::env(FHR_ECO_SINK_REACH)] || [llength $sink_pins]} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root] && [fhr_driver $net] ne ""} {
      dict lappend leaves $root $net
    }
  }
  set reach [expr {[info exists ::env(FHR_ECO_SINK_REACH)] ? $::env(FHR_ECO_SINK_REACH) * $units : 1e12}]
  set sink_buffer [[ord::get_db] findMaster $::env(FHR_ECO_SINK_BUFFER)]
  set moved 0
  set buffered 0
  set handled {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_(?:leaf_\d+|\d+_\d+__leaf)_(.+)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
      continue
    }
    set driver [fhr_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [fhr_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![fhr_is_register [$iterm getInst]]} {
        continue
      }
      lassign [fhr_xy $iterm] x y
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {(abs($x - $dx) + abs($y - $dy) <= $reach && $name ni $sink_pins) || $name in $handled} {
        continue
      }
      # A pin is handled once: a moved pin is not taken up again on the net it moved to.
      lappend handled $name
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $root] {
        lassign [fhr_xy [fhr_driver $leaf]] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $units}]
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "ECO: clock pin %s moves from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
                $distance [$best getName] [expr {double($best_distance) / $units}]]
        continue
      }

      # No leaf buffer stands nearer, so a clock buffer halfway along the wire splits it
      incr buffered
      set buffer [odb::dbInst_create $block $sink_buffer clkbuf_eco_sink_$buffered]
      set branch [odb::dbNet_create $block clknet_eco_sink_$buffered]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $iterm disconnect
      $iterm connect $branch
      $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "ECO: clock pin %s, %.1f um from %s with no nearer leaf, gets %s halfway" $name $distance \
              [[$driver getInst] getName] [$buffer getName]]
    }
  }
  global_connect
  puts "ECO: $moved register clock pins moved to a nearer leaf net, $buffered given a buffer of their own"
}

# REPAIR
fhr_report "after the edits"
if {[info exists ::env(FHR_ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(FHR_ECO_SLEW_MARGIN) -cap_margin $::env(FHR_ECO_SLEW_MARGIN)
  fhr_report "after repair_design"
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  fhr_report "after setup repair"
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(FHR_ECO_HOLD_MARGIN)
  fhr_report "after hold repair"
}

fhr_end_round fix
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_fix_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set output [expr {[info exists ::env(FHR_ECO_OUTPUT)] ? $::env(FHR_ECO_OUTPUT) : "6_1_fill"}]
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
