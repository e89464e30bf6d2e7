source $::env(FHR_ROOT)/flow/lib/repair.tcl

# SRAM CLOCK PINS
# Each SRAM is clocked from the tree of the nearest flop that the tree grew from its old clock
# net, up to FHR_SRAM_CLOCK_LEVELS buffers above that flop's leaf while the upper driver stands
# within FHR_SRAM_CLOCK_REACH um. The SRAM inputs need 50 ps of hold, and an earlier clock saves
# hold buffers there. In practice the upper drivers mostly stand further off, so most SRAMs stay
# on a leaf and their inputs take hold buffers.
proc fhr_tree_source {net sources} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact $sources $net] >= 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set sources [lsort -unique [lmap {ram net} $::fhr_sram_clocks {set net}]]
set leaves [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set source [fhr_tree_source $leaf $sources]
  if {$source ne ""} {
    dict lappend leaves $source $inst
  }
}

# Up the tree from a leaf, while the next driver stands within reach of the SRAM's pin, so that
# no long wire is added to an upper net
proc fhr_tree_up {net levels sources ram} {
  lassign [$ram getLocation] ram_x ram_y
  set reach [expr {$::env(FHR_SRAM_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    if {[lsearch -exact $sources $above] >= 0} {
      break
    }
    set upper ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      break
    }
    lassign [$upper getLocation] x y
    if {abs($x - $ram_x) + abs($y - $ram_y) > $reach} {
      break
    }
    set net $above
  }
  return $net
}

foreach {ram old_net} $::fhr_sram_clocks {
  lassign [$ram getLocation] ram_x ram_y
  set best ""
  set best_distance 0
  foreach flop [dict get $leaves $old_net] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$ram findITerm clk] connect [fhr_tree_up $leaf $::env(FHR_SRAM_CLOCK_LEVELS) $sources $ram]
}

# Hold misses before repair, by the kind of endpoint
set ::clock_tree_built 1
read_sdc $::env(FHR_SDC)
estimate_parasitics -placement
foreach {ram old_net} $::fhr_sram_clocks {
  set pin [get_pins [$ram getName]/clk]
  puts "sram clock [$ram getName] arrival [format %.1f [get_property $pin arrival_max_rise]] ps"
}
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  set kind [expr {$cell eq "" ? "port" : [get_property [get_lib_cells -of_objects $cell] name]}]
  regsub {_ASAP7_75t_.*} $kind {} kind
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "hold misses before repair: $count at $kind"
}
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

fhr_repair_after_tree
