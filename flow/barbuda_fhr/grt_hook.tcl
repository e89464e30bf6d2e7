# Before global routing: the timing exceptions of route_hook.tcl, then the edge strips
source $::env(FHR_ROOT)/flow/barbuda_fhr/route_hook.tcl
source $::env(FHR_ROOT)/flow/barbuda_fhr/edge_strips.tcl
fhr_edge_strips create
