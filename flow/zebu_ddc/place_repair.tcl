# Setup repair on placement parasitics with ideal clocks, so that placed timing
# is judged after the repair that the tree step would else do first.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# pass-through repeaters, then the branches that they leave unbuffered
source [file join [file dirname [info script]] pass_repeaters.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
