# SCAN CONTROLS
# buffer_ports leaves out inputs under case analysis, so scan_en and scan_mode would drive every
# scan flop and clock gate straight from their ports. Each port gets a buffer at its pin, and
# the case analysis is lifted until repair_design has built their fanout trees.
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer
  unset_case_analysis [get_ports $port]
}

source $::env(FHR_ROOT)/flow/lib/repair.tcl
