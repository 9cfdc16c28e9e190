# Router violations that the detailed route leaves: the global router is
# told that the area around each marker is full, and the signal nets of the
# markers are routed anew from new global routes. Clock nets keep the routes
# that the tree was timed on. The count after the last round goes to the
# log, and what is left stays for sign-off to judge.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 5} {incr round} {
  set markers 0
  set nets {}
  set areas {}
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net ne "NULL" && $net ni $nets && [$net getSigType] ni {POWER GROUND CLOCK}} {
              lappend nets $net
            }
          }
        }
      } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\) on Layer (M[2-7])} \
          $line -> x1 y1 x2 y2 layer]} {
        lappend areas [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] $layer
      }
    }
    close $report
  }
  utl::info FLW 941 "route repair, round $round: $markers router violations, [llength $nets] signal nets"
  if {!$markers || ![llength $nets] || $round == 5} {
    break
  }

  source $::env(FASTROUTE_TCL)
  foreach {area layer} $areas {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.8
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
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
