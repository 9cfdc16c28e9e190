# lane registers against their scripted sites, within two rows counts as kept
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv]
gets $sites
set total 0
set kept 0
set worst 0.0
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name lane stage x y
  set inst [$block findInst $name]
  incr total
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] / double($dbu) - $x, [$box yMin] / double($dbu) - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance <= 2 * $row_height} { incr kept }
}
close $sites
utl::info FLW 930 [format "slices: %d of %d lane registers (%.1f%%) within two rows of their sites, farthest %.2f um" \
  $kept $total [expr {100.0 * $kept / max(1, $total)}] $worst]
