# setup at the slow corner on placement parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib*] {
  if {![string match *DFFHQNV* $lib] && ![string match *DFFHQNH2V* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
set block [ord::get_db_block]

# cells and area, taps and fill apart
set cells 0
set area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set taps_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    set taps_area [expr {$taps_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $report [format "cells %d, area %.1f um2, core %.1f um2, utilization %.1f%% with taps" \
  $cells $area $core_area [expr {100 * ($area + $taps_area) / $core_area}]]
puts $report [format "flavours: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavours R] [dict get $flavours L] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps (before the clock tree)"
puts $report ""
close $report

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
