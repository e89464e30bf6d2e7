# After detailed routing: the edge strips come off (edge_strips.tcl)
source $::env(FHR_ROOT)/flow/barbuda_fhr/edge_strips.tcl
fhr_edge_strips remove
