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
write_timing_model -scene $corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
