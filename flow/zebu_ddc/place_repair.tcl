# Setup repair on placement parasitics with ideal clocks, so that placed timing
# is judged after the repair that the tree step would else do first.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
