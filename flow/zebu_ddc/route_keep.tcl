# Router violations that the detailed route leaves: further calls of the
# router mend most, and the nets of the last few markers are routed anew, so
# that the search starts from other global routes.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
  set markers 0
  set nets {}
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net ne "NULL" && $net ni $nets && [$net getSigType] ni {POWER GROUND}} {
              lappend nets $net
            }
          }
        }
      }
    }
    close $report
  }
  utl::info FLW 941 "route repair, round $round: $markers router violations"
  if {!$markers} {
    break
  }
  if {$markers <= 20} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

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
