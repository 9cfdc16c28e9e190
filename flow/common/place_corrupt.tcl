# damages a copy of a placed database in one way, for the place checks' own test
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [lindex [$block getInsts] end]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    break
  }
}
switch $::env(KIND) {
  supply {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  placement {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 13}] [expr {[lindex $location 1] + 17}]
  }
}
write_db $::env(BAD_ODB)
