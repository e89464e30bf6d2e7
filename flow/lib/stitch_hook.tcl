source $::env(FHR_ROOT)/flow/lib/scan.tcl

# Every pin is placed by the floorplan, so ORFS skips this placement. The chains are ordered by
# location, so the cells are spread here once before they are stitched.
global_placement -skip_io -density [place_density_with_lb_addon]
fhr_scan_stitch
