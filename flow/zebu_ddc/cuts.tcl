# Nets across each north-south cut of the placed top (1 um inside the edges of
# every tile and the middle of every SRAM) against the horizontal tracks there, and
# the nets of each SRAM against the vertical tracks of its pin channel. Tracks
# are counted after the supply straps and under the macros' obstructions; a
# cut or channel keeps at least 15% of its tracks spare.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set least_spare 0.15

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# length covered by a list of spans {low high}, overlaps counted once
proc covered {spans} {
  set total 0.0
  set reach -1e12
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$high <= $reach} continue
    set total [expr {$total + $high - max($low, $reach)}]
    set reach $high
  }
  return $total
}

# macros with the layers that their views obstruct
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL"} { lappend layers [$layer getName] }
  }
  lappend macros [list $inst [lsort -unique $layers]]
}

# supply straps by layer
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# each net's span of pins
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set lx 1e15
  set ux -1e15
  set ly 1e15
  set uy -1e15
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set lx [expr {min($lx, $x)}]
    set ux [expr {max($ux, $x)}]
    set ly [expr {min($ly, $y)}]
    set uy [expr {max($uy, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set ly [expr {min($ly, [$box yMin])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  lappend spans [list $lx $ux $ly $uy]
}

# free tracks of one layer along a cut: x fixed for a horizontal layer, y for a vertical one
proc free_tracks {layer_name direction position low high} {
  set layer [$::tech findLayer $layer_name]
  set taken {}
  foreach entry $::macros {
    lassign $entry inst layers
    if {$layer_name ni $layers} continue
    set box [$inst getBBox]
    if {$direction eq "horizontal" && [$box xMin] < $position && [$box xMax] > $position} {
      lappend taken [list [$box yMin] [$box yMax]]
    }
    if {$direction eq "vertical" && [$box yMin] < $position && [$box yMax] > $position} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  if {[dict exists $::straps $layer_name]} {
    foreach box [dict get $::straps $layer_name] {
      lassign $box bx1 by1 bx2 by2
      if {$direction eq "horizontal" && $bx1 < $position && $bx2 > $position} {
        lappend taken [list [expr {$by1 - [$layer getSpacing]}] [expr {$by2 + [$layer getSpacing]}]]
      }
      if {$direction eq "vertical" && $by1 < $position && $by2 > $position} {
        lappend taken [list [expr {$bx1 - [$layer getSpacing]}] [expr {$bx2 + [$layer getSpacing]}]]
      }
    }
  }
  set clipped {}
  foreach span $taken {
    set span_low [expr {max([lindex $span 0], $low)}]
    set span_high [expr {min([lindex $span 1], $high)}]
    if {$span_high > $span_low} { lappend clipped [list $span_low $span_high] }
  }
  return [expr {int(($high - $low - [covered $clipped]) / double([$layer getPitch]))}]
}

# cut positions
set cuts {}
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ddc_tile"} {
    lappend cuts [list [expr {[$box xMin] + $dbu}] "[$inst getName] west"] [list [expr {[$box xMax] - $dbu}] "[$inst getName] east"]
  } else {
    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] "[$inst getName] middle"]
  }
}
set cuts [lsort -integer -index 0 $cuts]

set failed 0
puts [format "cut %-34s %8s %6s %6s %6s %6s %7s %6s" place x_um nets M2 M4 M6 tracks spare]
foreach cut $cuts {
  lassign $cut x place
  set nets 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr nets }
  }
  set tracks {}
  foreach layer {M2 M4 M6} {
    lappend tracks [free_tracks $layer horizontal $x [$core yMin] [$core yMax]]
  }
  set total [tcl::mathop::+ {*}$tracks]
  set spare [expr {1.0 - double($nets) / $total}]
  if {$spare < $least_spare} { incr failed }
  puts [format "cut %-34s %8.1f %6d %6d %6d %6d %7d %5.0f%%" $place [um $x] $nets {*}$tracks $total [expr {100 * $spare}]]
}

# pin channels: the SRAM's signal nets leave through the channel beside its pin edge
puts [format "channel %-30s %8s %6s %6s %6s %7s %6s" sram x_um nets M3 M5 tracks spare]
set channels [dict create]
foreach entry $macros {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] eq "ddc_tile"} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set nearest 1e15
  foreach other $macros {
    set other_box [[lindex $other 0] getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set nearest [expr {min($nearest, [$other_box xMin])}]
    }
    if {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set nearest [expr {min($nearest, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {$pins_east} {
    set low [$box xMax]
    set high $nearest
  } else {
    set low [expr {[$box xMin] - $nearest}]
    set high [$box xMin]
  }
  set nets 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} { incr nets }
  }
  set key [list $low $high [$box yMin] [$box yMax]]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] names count
    dict set channels $key [list "$names [$inst getName]" [expr {$count + $nets}]]
  } else {
    dict set channels $key [list [$inst getName] $nets]
  }
}

# SRAMs that face each other share their channel
dict for {key value} $channels {
  lassign $key low high box_ly box_uy
  lassign $value names nets
  set middle [expr {($box_ly + $box_uy) / 2}]
  set tracks [list [free_tracks M3 vertical $middle $low $high] [free_tracks M5 vertical $middle $low $high]]
  set total [tcl::mathop::+ {*}$tracks]
  set spare [expr {1.0 - double($nets) / $total}]
  if {$spare < $least_spare} { incr failed }
  puts [format "channel %-30s %8.1f %6d %6d %6d %7d %5.0f%%" [join $names +] [um $low] $nets {*}$tracks $total [expr {100 * $spare}]]
}

if {$failed} {
  puts "cuts: $failed cuts or channels with less than [expr {round(100 * $least_spare)}]% of their tracks spare"
} else {
  puts "cuts: every cut and channel keeps [expr {round(100 * $least_spare)}]% of its tracks spare"
}
