source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
