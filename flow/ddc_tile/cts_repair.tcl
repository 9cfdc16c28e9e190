# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_TIMING_SDC)
set_propagated_clock [all_clocks]

# scan chains in the order of their clock leaves
source [file join [file dirname [info script]] .. common scan_order.tcl]
estimate_parasitics -placement

# The delay cells, which the platform bars with the other weak cells, mend hold
# with about half the area of buffers.
unset_dont_use [get_lib_cells {HB*}]
repair_timing_helper
detailed_placement
check_placement -verbose
