# Wire values: the platform's, with clock nets estimated on M5 where the tree is routed
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
