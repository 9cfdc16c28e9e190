# legalize with the lane registers still free, then lock them at their legal sites
# so that the wire-length pass and later legalizations leave them in place
detailed_placement
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv]
gets $sites
set block [ord::get_db_block]
while {[gets $sites line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
close $sites
