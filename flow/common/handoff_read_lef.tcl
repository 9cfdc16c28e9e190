# abstract read back by the layout tool over the platform's technology
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "$::env(LEF): no macro $::env(DESIGN)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
if {![llength $pins] || ![$master getWidth] || ![$master getHeight]} {
  error "$::env(LEF): macro $::env(DESIGN) without pins or size"
}
puts [format "read back %s: macro %s, %.3f x %.3f um, %d signal pins" $::env(LEF) $::env(DESIGN) \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $pins]]
