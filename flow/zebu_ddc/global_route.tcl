# Hold is repaired at the tree stage and after routing, not on the global routes,
# whose estimate puts the clock's mean arrival 100 ps later at SS than placement
# and extraction do and so pads paths that meet hold once routed.
set ::env(HOLD_SLACK_MARGIN) -1000

# settings of the layout tool for this stage
if {[info exists ::env(TOOL_GLOBAL_ROUTE_TCL)]} {
  source $::env(TOOL_GLOBAL_ROUTE_TCL)
}
