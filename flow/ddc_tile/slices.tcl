# lane pipeline registers
# Each lane takes a quarter of the core's width, its stages 4 to 9 in bands from the
# spine-facing (south) edge to the output (north) edge, bits from west to east. The
# registers stay locked through global placement so that the logic gathers around them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - $core_x0}]
set lanes 4
set first_stage 4
set last_stage 9

# registers by lane and stage: the lane from the name, the stage from the clock gate
proc gate_stage {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
      if {[regexp {g_gate\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> stage]} { return $stage }
    }
  }
  return ""
}

array set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]\.u_lane\.([A-Za-z_0-9]+)(\\?\[([0-9]+)\\?\])?} $name -> lane field - - bit]} continue
  set stage [gate_stage $inst]
  if {$stage eq "" || $stage < $first_stage || $stage > $last_stage} continue
  if {$bit eq ""} { set bit 0 }
  lappend members($lane,$stage) [list $field $bit $inst]
}

# field widths, so that bits sort by their share of the word
array set width {}
foreach key [array names members] {
  foreach member $members($key) {
    lassign $member field bit
    set width($field) [expr {max([info exists width($field)] ? $width($field) : 1, $bit + 1)}]
  }
}

# rows that a band may use: every other row, keeping one free for logic
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set first_row [expr {int(0.08 * [llength $rows])}]
set last_row [expr {int(0.92 * [llength $rows])}]
set usable [expr {($last_row - $first_row) / 2}]

set counts {}
for {set stage $first_stage} {$stage <= $last_stage} {incr stage} {
  set count 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[info exists members($lane,$stage)]} { set count [expr {max($count, [llength $members($lane,$stage)])}] }
  }
  lappend counts $count
}
if {![tcl::mathop::+ {*}$counts]} {
  utl::error FLW 910 "no lane pipeline registers found"
}

# the fewest columns for each lane that leave a row free between bands
set columns 1
while 1 {
  set needed [tcl::mathop::+ {*}[lmap count $counts { expr {int(ceil($count / double($columns)))} }]]
  if {$needed + [llength $counts] - 1 <= $usable} break
  incr columns
}
set gap [expr {($usable - $needed) / max(1, [llength $counts] - 1)}]

# fixed cells (taps) that a site must avoid, by row
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_x {y x cell_width lane_right} {
  global taken
  if {![info exists taken($y)]} { return $x }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken($y) {
      lassign $span low high
      if {$x < $high && $x + $cell_width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  if {$x + $cell_width > $lane_right} { return "" }
  return $x
}

# sites
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites "instance\tlane\tstage\tx_um\ty_um"
set placed 0
set lane_width [expr {$core_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_left [expr {$core_x0 + $lane * $lane_width}]
  set lane_right [expr {$lane_left + $lane_width}]
  set column_pitch [expr {$lane_width / double($columns)}]
  set row_index $first_row
  set stage $first_stage
  foreach count $counts {
    set band_rows [expr {int(ceil($count / double($columns)))}]
    if {[info exists members($lane,$stage)]} {
      set ordered [lsort -real -index 0 [lmap member $members($lane,$stage) {
        lassign $member field bit inst
        list [expr {($bit + 0.5) / $width($field)}] $inst
      }]]
      set index 0
      foreach entry $ordered {
        set inst [lindex $entry 1]
        set column [expr {$index / $band_rows}]
        set row [lindex $rows [expr {$row_index + 2 * ($index % $band_rows)}] 1]
        set y [[$row getBBox] yMin]
        set x [expr {$lane_left + int(($column + 0.5) * $column_pitch)}]
        set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
        set cell_width [[$inst getMaster] getWidth]
        set x [free_x $y $x $cell_width $lane_right]
        if {$x eq ""} {
          utl::error FLW 911 "no free site for [$inst getName]"
        }
        lappend taken($y) [list $x [expr {$x + $cell_width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts $sites [format "%s\t%d\t%d\t%.3f\t%.3f" [$inst getName] $lane $stage [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr index
        incr placed
      }
    }
    incr row_index [expr {2 * ($band_rows + $gap)}]
    incr stage
  }
}
close $sites
utl::info FLW 912 "slices: $placed lane registers in $lanes lanes of $columns columns, stages $first_stage to $last_stage"
