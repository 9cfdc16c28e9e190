# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built: read the constraints again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The pass-through's input segments, each a port buffer that drives the wire
# to the first stage, are held through setup repair, which would else
# rebuffer them with the rest of the top for slack that they do not need;
# the bus switches about half its bits every cycle. Hold repair gets them.
set input_nets {}
foreach port [get_ports {pass_in[*]}] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    lappend input_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
  }
}
if {[llength $input_nets] != 1200} {
  error "found [llength $input_nets] pass-through input segments, not 1200"
}
set_dont_touch $input_nets
repair_timing_helper -setup
unset_dont_touch $input_nets

# Hold is mostly at the ports, whose minimum delay of 0 counts from the mean
# arrival, and between the broadcast's capture and copy registers, the two
# sides of a clock gate each. One delay cell mends most such endpoints, where
# the smallest buffers stand two or three in a chain, so hold repair gets the
# delay cells alone (the platform bars them with the other weak cells).
set_dont_use [get_lib_cells {BUF*}]
unset_dont_use [get_lib_cells {HB*}]
repair_timing_helper -hold
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use [get_lib_cells {HB*}]
detailed_placement
