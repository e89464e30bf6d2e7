source $::env(FHR_ROOT)/flow/barbuda_fhr/west_ports.tcl
source $::env(FHR_ROOT)/flow/barbuda_fhr/clock_pins.tcl
