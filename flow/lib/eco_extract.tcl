# Extraction of an ECO database for the steps after it, in a session that writes no database,
# since the extraction would take the router's patch wires off a database written after it.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(FHR_ECO_INPUT)
load_design $start.odb $start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$start.spef
