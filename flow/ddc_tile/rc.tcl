# clock nets route on M4 and M5, so they are estimated at M5's values, not the platform's mean
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
