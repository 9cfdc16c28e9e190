# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_TIMING_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common scan_order.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

# Hold is mostly scan shift, from each QN straight to the next SI, and the input
# registers against inputs at the mean arrival. One of the larger delay cells
# mends either, where the smallest buffers would stand two or three in a chain,
# so hold repair gets those alone.
set_dont_use [get_lib_cells {BUF*}]
unset_dont_use [get_lib_cells {HB3* HB4*}]
repair_timing_helper -hold
unset_dont_use [get_lib_cells {BUF*}]
detailed_placement
check_placement -verbose
