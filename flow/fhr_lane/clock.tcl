source $::env(FHR_ROOT)/flow/lib/repair.tcl

fhr_repair_after_tree
