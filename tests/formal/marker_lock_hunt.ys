read_slang --top fhr_marker_lock_legal --single-unit ../../rtl/fhr_lane_pkg.sv ../../rtl/fhr_lane_marker_lock.sv fhr_marker_lock_legal.sv
proc
flatten
memory
opt_clean
rename fhr_marker_lock_legal gold
design -stash gold

read_slang --top fhr_marker_lock_legal --single-unit ../../rtl/fhr_lane_pkg.sv ../../rtl/fhr_lane_marker_lock.sv fhr_marker_lock_legal.sv
proc
flatten
memory
opt_clean
rename fhr_marker_lock_legal gate
