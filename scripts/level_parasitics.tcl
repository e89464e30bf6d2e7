# A routed database is extracted with the platform's rules. A placed one gets the placement
# estimate, which serves only to try the checks before routing.
foreach library $::env(FHR_LIBS) {
  read_liberty $library
}
read_db $::env(FHR_ODB)
write_verilog $::env(FHR_NETLIST)

if {$::env(FHR_STAGE) eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FHR_SPEF)
} else {
  source $::env(FHR_ROOT)/flow/lib/rc.tcl
  estimate_parasitics -placement -spef_file $::env(FHR_SPEF)
}
