# pins by interface: spine ports on the south edge with clk in the middle,
# out_data on the north edge in bit order with out_pop in its middle, since the
# top runs each row's ready along the row's outer edge; the top mirrors the south row
proc bus {name first last} {
  set bits {}
  if {$first <= $last} {
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  } else {
    for {set bit $first} {$bit >= $last} {incr bit -1} { lappend bits "$name\[$bit\]" }
  }
  return $bits
}

# each pin on its own M5 track, spread evenly across the core's width
proc place_edge {names y} {
  set core [ord::get_db_core]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr {[$core xMin] / double($dbu) + 0.5}]
  set right [expr {[$core xMax] / double($dbu) - 0.5}]
  set step [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$left + $index * $step}]
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# south edge, west to east
set south [concat \
  {scan_in[0]} [bus in_planes 0 231] [bus in_sel 0 15] [bus range_min 0 15] \
  range_valid {scan_out[0]} in_load hold rst_n clk scan_en tile_row [bus tile_col 0 2] \
  {scan_in[1]} [bus range_max 0 15] [bus in_sel 16 31] [bus in_planes 232 463] {scan_out[1]}]
place_edge $south 0

# north edge, bit 0 at the west
place_edge [concat [bus out_data 0 79] out_pop [bus out_data 80 159]] $die_height

# every port must have been named above
set missing {}
foreach term [[ord::get_db_block] getBTerms] {
  if {![llength [$term getBPins]]} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 901 "ports without a pin: $missing"
}
