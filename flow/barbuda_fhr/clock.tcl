source $::env(FHR_ROOT)/flow/lib/repair.tcl

# SRAM CLOCK PINS
# Each SRAM takes the leaf net of the nearest flop that the tree grew from its old clock net.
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
  [$ram findITerm clk] connect [[$best findITerm CLK] getNet]
}

fhr_repair_after_tree
