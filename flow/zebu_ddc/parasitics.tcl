source $::env(PLATFORM_DIR)/setRC.tcl

# The top's nets are long and run mostly on M4 to M7, so placement and repair
# estimate them at M5's values rather than the platform's average of the lower layers.
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5
