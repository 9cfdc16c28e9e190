# nets that cross each vertical cut of the placed top, against the horizontal tracks there
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

set cuts {}
for {set x 10} {$x < [$die xMax] / $dbu} {set x [expr {$x + 20}]} {
  lappend cuts $x
}
set crossing [dict create]
foreach x $cuts { dict set crossing $x 0 }
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set lx 1e12
  set ux -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set x [lindex [[$iterm getInst] getLocation] 0] }
    set lx [expr {min($lx, $x)}]
    set ux [expr {max($ux, $x)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ux [expr {max($ux, [$box xMax])}]
  }
  foreach x $cuts {
    if {$lx < $x * $dbu && $ux > $x * $dbu} { dict incr crossing $x }
  }
}

# horizontal tracks across the full height: M2, M4 and M6 where no macro covers them, M6 over the macros
set pitches {M2 0.036 M4 0.048 M6 0.064}
foreach x $cuts {
  set covered 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
      set covered [expr {$covered + [$box dy] / double($dbu)}]
    }
  }
  set tracks [expr {$height / 0.064 + ($height - $covered) * (1 / 0.036 + 1 / 0.048)}]
  puts [format "cut x=%5.0f um: %5d nets cross, macros cover %6.1f um of %6.1f, about %5.0f horizontal tracks (M2, M4, M6 before derating)" \
    $x [dict get $crossing $x] $covered $height $tracks]
}
