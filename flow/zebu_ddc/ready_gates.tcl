# The raw-write ready of each row meets the row's valid in one gate, whose
# output runs along the outer edge to the eight tiles' out_pop pins. Timing-
# driven placement pulls that gate into the spine towards the valid's logic,
# and the ready then crosses the tile row twice. The ready's input buffer and
# the gate are put at the port before repair builds the tree from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

foreach port {raw_n_ready raw_s_ready} {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }

  # the buffers behind the port, then the first gate
  set net [$term getNet]
  set moved {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} break
  }
  puts "ready gates: $port at x [format %.1f [expr {double($x) / $dbu}]], moved [join $moved {, }]"
}
