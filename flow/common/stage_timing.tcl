# setup and hold at both corners for one mode, on estimated or extracted parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
}
read_db $::env(ODB)

# the tree is built, so port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set report [open $::env(REPORT) w]
set block [ord::get_db_block]

# cells and area, physical cells apart
set cells 0
set area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    if {[string match TAPCELL* [$master getName]]} {
      set physical_area [expr {$physical_area + $cell_area}]
    }
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $report [format "cells %d, area %.1f um2, core %.1f um2, utilization %.1f%% with taps" \
  $cells $area $core_area [expr {100 * ($area + $physical_area) / $core_area}]]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts $report "mode $mode, $parasitics"
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report ""
close $report

# worst paths
report_clock_skew >> $::env(REPORT)
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
