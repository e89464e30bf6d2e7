source $::env(FHR_ROOT)/flow/lib/checks.tcl

# Repair buffers from the placement steps have no supply connection yet
global_connect

fhr_check_sdc $::env(FHR_SDC)
fhr_check_setup
fhr_check_grid
