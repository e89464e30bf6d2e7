# One corner is loaded in this session. With both loaded, the fast view takes the slow
# clock-to-output times, which would hide hold misses at the top.
set corner $::env(FHR_CORNER)
set views $::env(FHR_VIEWS)
set design $::env(FHR_DESIGN)

# LIBRARIES
define_corners $corner
foreach lib $::env(FHR_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(FHR_ODB)

# CONSTRAINTS
# The SDC leaves out its driving cells for the views, because the timing model would count the
# driver into every arc.
set ::fhr_abstract_views 1
source $::env(FHR_ROOT)/flow/lib/rc.tcl

# PARASITICS
# A routed partition is extracted and timed through its tree. A placed one is estimated with
# ideal clocks, for early trials of the top.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FHR_SDC)
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set view $views/${design}_$corner.lib
write_timing_model -scene $corner $view

# PIN LIMITS
# The timing model carries no electrical limits, so the top's repair would leave the nets into
# the partition unjudged. Every pin gets the kit's slew limit, and every output the smaller of
# its port driver's capacitance limit and the largest load of the model's tables.
set kit_slew ""
set cap_limit [dict create]
foreach lib $::env(FHR_LIBS) {
  if {[file extension $lib] eq ".gz"} {
    set text [exec zcat $lib]
  } else {
    set text [exec cat $lib]
  }
  set cell ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value] && $kit_slew eq ""} {
      set kit_slew $value
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      if {![dict exists $cap_limit $cell] || $value < [dict get $cap_limit $cell]} {
        dict set cap_limit $cell $value
      }
    }
  }
}
if {$kit_slew eq ""} {
  utl::error FLW 920 "no default_max_transition in the libraries of corner $corner"
}

set file [open $view]
set text [read $file]
close $file
regexp {total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $text -> loads
set table_load [lindex [split [string map {" " ""} $loads] ,] end]

set block [ord::get_db_block]
set out ""
set pin ""
foreach line [split $text \n] {
  append out $line \n
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin eq "" || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
    continue
  }
  append out "${indent}max_transition : $kit_slew;\n"
  if {$direction eq "output"} {
    set limit $table_load
    set net [[$block findBTerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[dict exists $cap_limit $master]} {
          set limit [expr {min($limit, [dict get $cap_limit $master])}]
        } else {
          utl::warn FLW 921 "no capacitance limit for $master, the driver of $pin"
        }
      }
    }
    append out "${indent}max_capacitance : $limit;\n"
  }
  set pin ""
}
set file [open $view w]
puts -nonewline $file $out
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
