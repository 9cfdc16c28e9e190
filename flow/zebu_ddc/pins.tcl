source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins on the west and east edges run along M4 or M6, those on the north and south edges along M5
proc edge_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.192}
  } elseif {$layer eq "M6"} {
    set size {0.192 0.032}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# evenly spaced from low to high along an edge at the given x (west, east) or y (north, south)
proc edge_row {names layer edge fixed low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set place [expr {$low + $step / 2.0}]
  foreach name $names {
    if {$edge in {west east}} {
      edge_pin $name $layer $fixed $place
    } else {
      edge_pin $name $layer $place $fixed
    }
    set place [expr {$place + $step}]
  }
}

# Pass-through bit i enters and leaves at the same height on M6, the layer that
# carries it across the tile rows, so that each bit runs straight through.
# Bits 0-599 stand beside the south tile row and 600-1199 beside the north
# row, none beside the spine, because the spine's horizontal tracks are taken
# by the broadcast and the fill data where an SRAM row narrows it.
edge_row [bus_bits pass_in 0 599] M6 west 0 $core_ly $spine_ly
edge_row [bus_bits pass_in 600 1199] M6 west 0 $spine_uy $core_uy
edge_row [bus_bits pass_out 0 599] M6 east $die_ux $core_ly $spine_ly
edge_row [bus_bits pass_out 600 1199] M6 east $die_ux $spine_uy $core_uy

# the clock at the spine, memory ports below it and the other control ports above, on M4
set spine_middle [expr {($spine_ly + $spine_uy) / 2.0}]
edge_pin clk M4 0 $spine_middle
set memory_pins [concat [bus_bits mem_rsp_data 0 511] mem_rsp_valid mem_rsp_ready \
  mem_req_valid mem_req_ready [bus_bits mem_req_addr 0 39]]
set control_pins [concat rst_n meta_valid meta_ready [bus_bits meta_addr 0 39] [bus_bits meta_data 0 63] \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] \
  [bus_bits apb_prdata 0 31] apb_pready apb_pslverr \
  scan_en scan_mode [bus_bits scan_in 0 31] [bus_bits scan_out 0 31]]
set west_pitch 0.096
edge_row $memory_pins M4 west 0 [expr {$spine_middle - 0.5 - [llength $memory_pins] * $west_pitch}] [expr {$spine_middle - 0.5}]
edge_row $control_pins M4 west 0 [expr {$spine_middle + 0.5}] [expr {$spine_middle + 0.5 + [llength $control_pins] * $west_pitch}]

# raw-write data straight above or below the tile's own output pin. Valid and
# ready stand in the gap nearest the middle of the row's out_pop pins, since
# the ready runs from there along the outer edge to all eight tiles; the
# address stands over the row's SRAMs.
set out_data_x {}
for {set bit 0} {$bit < 160} {incr bit} {
  set box [[lindex [[$tile_master findMTerm "out_data\[$bit\]"] getMPins] 0] getBBox]
  lappend out_data_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set box [[lindex [[$tile_master findMTerm out_pop] getMPins] 0] getBBox]
set out_pop_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]

foreach edge {north south} row {n s} y [list $die_uy 0] {
  set columns [set ${edge}_tile_x]
  for {set column 0} {$column < 8} {incr column} {
    foreach bit [bus_bits raw_${row}_data [expr {160 * $column}] [expr {160 * $column + 159}]] x $out_data_x {
      edge_pin $bit M5 [expr {[lindex $columns $column] + $x}] $y
    }
  }

  set middle 0.0
  foreach x $columns {
    set middle [expr {$middle + ($x + $out_pop_x) / 8.0}]
  }
  set sram_lx [set ${edge}_sram_x]
  set sram_ux [expr {$sram_lx + $sram_block_width}]
  set spans [list [list $sram_lx $sram_ux]]
  for {set column 0} {$column < 7} {incr column} {
    set gap_lx [expr {[lindex $columns $column] + $tile_width}]
    set gap_ux [lindex $columns [expr {$column + 1}]]
    if {$gap_ux - $gap_lx <= $pass_gap + 0.01} {
      lappend spans [list $gap_lx $gap_ux]
    }
  }
  set nearest ""
  foreach span $spans {
    lassign $span lx ux
    set distance [expr {abs(($lx + $ux) / 2.0 - $middle)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $lx $ux]
    }
  }
  set handshake_x [expr {([lindex $nearest 1] + [lindex $nearest 2]) / 2.0}]
  edge_row [list raw_${row}_valid raw_${row}_ready] M5 $edge $y [expr {$handshake_x - 0.5}] [expr {$handshake_x + 0.5}]
  edge_row [bus_bits raw_${row}_addr 0 39] M5 $edge $y [expr {$sram_lx + 1.0}] [expr {$sram_ux - 1.0}]
  puts [format "pins: raw_%s handshake at x %.3f, middle of the out_pop pins %.3f" $row $handshake_x $middle]
}
