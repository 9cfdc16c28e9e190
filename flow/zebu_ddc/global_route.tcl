# Hold is repaired at the tree stage and after routing, not on the global routes,
# whose estimate puts the clock's mean arrival 100 ps later at SS than placement
# and extraction do and so pads paths that meet hold once routed.
set ::env(HOLD_SLACK_MARGIN) -1000

# Every port keeps the buffer that placement gave it. Timing repair on the
# global routes may rebuild a port's first gate with the buffer folded in,
# and sign-off wants a buffer between each port and its logic.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# settings of the layout tool for this stage
if {[info exists ::env(TOOL_GLOBAL_ROUTE_TCL)]} {
  source $::env(TOOL_GLOBAL_ROUTE_TCL)
}
