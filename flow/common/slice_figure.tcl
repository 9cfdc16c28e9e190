# registers against their scripted sites in a routed database, within two rows counts as kept
set least_share 95.0
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "slice figure: failed, [llength $::failures] of its checks"
    exit 1
  }
  puts "slice figure: passed"
  exit 0
}

foreach name {ODB SITES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "missing file: [expr {[info exists ::env($name)] ? $::env($name) : "none"}] ($name)"
  }
}
if {[llength $failures]} {
  finish
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows in $::env(ODB)"
  finish
}
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]

# sites: instance, lane, stage, x and y in microns, under one header line
set sites [open $::env(SITES)]
gets $sites header
if {![string match "instance\t*" $header]} {
  fail "no header line in $::env(SITES)"
}
set total 0
set kept 0
set worst 0.0
set missing {}
set line_number 1
array set stage_total {}
array set stage_kept {}
while {[gets $sites line] >= 0} {
  incr line_number
  lassign [split $line \t] name lane stage x y
  if {[llength [split $line \t]] != 5 || ![string is integer -strict $lane] || ![string is integer -strict $stage]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    fail "unparsed line $line_number of $::env(SITES): $line"
    continue
  }
  incr total
  if {![info exists stage_total($stage)]} {
    set stage_total($stage) 0
    set stage_kept($stage) 0
  }
  incr stage_total($stage)
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] / double($dbu) - $x, [$box yMin] / double($dbu) - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance <= 2 * $row_height} {
    incr kept
    incr stage_kept($stage)
  }
}
close $sites

# figure
if {!$total} {
  fail "no sites in $::env(SITES)"
  finish
}
foreach stage [lsort -integer [array names stage_total]] {
  puts [format "stage %s: %d of %d kept" $stage $stage_kept($stage) $stage_total($stage)]
}
set share [expr {100.0 * $kept / $total}]
puts [format "slice figure: %d of %d registers (%.1f%%) within two rows (%.2f um) of their sites, farthest %.2f um, %d missing" \
  $kept $total $share [expr {2 * $row_height}] $worst [llength $missing]]
if {[llength $missing]} {
  fail "no instance for [llength $missing] of the sites, such as [join [lrange $missing 0 4] ", "]"
}
if {$share < $least_share} {
  fail [format "%.1f%% kept, under %.0f%%" $share $least_share]
}
finish
