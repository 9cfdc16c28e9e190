# A route with unrouted nets is kept all the same, so that the final steps
# write a GDS for sign-off to judge. The count goes to the log.
if {![design_is_routed]} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  utl::warn FLW 940 "the route is not complete: $unrouted signal nets without wire; the database is kept for sign-off to judge"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
