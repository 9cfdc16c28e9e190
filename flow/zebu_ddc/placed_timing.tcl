# setup and hold at the slow corner on placement parasitics, ideal clocks before the tree
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
  if {![string match *DFFHQNV* $lib] && ![string match *DFFHQNH2V* $lib]} {
    read_liberty $lib
  }
}
read_liberty $::env(TILE_VIEWS)/ddc_tile_slow.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics $::env(PARASITICS)

set report [open $::env(REPORT) w]
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps"
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
