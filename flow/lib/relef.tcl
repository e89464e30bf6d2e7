# The top's database carries the partition's abstract as it stood at the floorplan. A partition
# built again with the same pins and routing obstructions can still differ in layers that the top
# never routes (its implant outline), and sign-off compares the LEF with the one that the layout
# was made with. The layout is therefore written to DEF (FHR_RELEF_STEP=def) and read again
# against the current LEFs (FHR_RELEF_STEP=db). No shape, cell or wire changes.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(RESULTS_DIR)/$::env(FHR_RELEF_STAGE)

if {$::env(FHR_RELEF_STEP) eq "def"} {
  read_db $stage.odb
  write_def $stage.def
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $stage.def
  write_db $stage.odb
}
