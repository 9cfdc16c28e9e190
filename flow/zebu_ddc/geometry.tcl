set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# snap a coordinate in microns onto the placement grid from the core's corner
proc on_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tile_master [$db findMaster ddc_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

source [file join [file dirname [info script]] channels.tcl]

# Each row holds eight tiles and one row of four SRAMs: the coefficient SRAMs
# after north column 3, the select SRAMs after south column 1. No x-range is
# then covered by macros in both rows, and M2 and M4 run east-west through a
# spine of at least spine_least everywhere. The gaps are chosen so that the
# pass-through gaps after columns 1 and 4 line up in both rows.
set sram_block_width [expr {4 * ($sram_width + $sram_channel)}]
set macro_row_width [expr {8 * $tile_width + 4 * $tile_gap + 2 * $pass_gap + $tile_sram_gap + $sram_block_width}]
set west_strip [on_grid [expr {($core_ux - $core_lx - $macro_row_width) * $west_share}] 0 $site_width]
set east_strip [expr {$core_ux - $core_lx - $macro_row_width - $west_strip}]

# what follows each column in each row: a gap, or a gap and the SRAM row
set north_after [list $tile_gap $pass_gap $tile_gap sram $pass_gap $tile_gap $tile_gap]
set south_after [list $tile_gap sram $tile_gap $tile_sram_gap $pass_gap $tile_gap $tile_gap]
foreach row {north south} {
  set columns {}
  set x [expr {$core_lx + $west_strip}]
  for {set column 0} {$column < 8} {incr column} {
    lappend columns [on_grid $x $core_lx $site_width]
    set x [expr {$x + $tile_width}]
    if {$column == 7} break
    set gap [lindex [set ${row}_after] $column]
    if {$gap eq "sram"} {
      if {$row eq "north"} {
        set x [expr {$x + $tile_sram_gap}]
      } else {
        set x [expr {$x + $pass_gap}]
      }
      set ${row}_sram_x [on_grid $x $core_lx $site_width]
      set x [expr {$x + $sram_block_width}]
    } else {
      set x [expr {$x + $gap}]
    }
  }
  set ${row}_tile_x $columns
}
if {abs([lindex $north_tile_x 4] - [lindex $south_tile_x 4]) > 0.01} {
  error "the pass-through gaps of the two rows do not line up"
}
# the north row's columns serve where both rows agree
set tile_x $north_tile_x

# SRAM columns: each SRAM, then its pin channel to the east
foreach row {north south} {
  set ${row}_sram_columns {}
  for {set index 0} {$index < 4} {incr index} {
    lappend ${row}_sram_columns [on_grid [expr {[set ${row}_sram_x] + $index * ($sram_width + $sram_channel)}] $core_lx $site_width]
  }
}

# rows: tiles and SRAMs stand against the north and south strips, and the spine
# fills the middle
set south_tile_y [on_grid [expr {$core_ly + $edge_strip}] $core_ly $row_height]
set north_tile_y [on_grid [expr {$core_uy - $edge_strip - $tile_height}] $core_ly $row_height]
set south_sram_y $south_tile_y
set north_sram_y [on_grid [expr {$core_uy - $edge_strip - $sram_height}] $core_ly $row_height]
set spine_ly [expr {$south_tile_y + $tile_height}]
set spine_uy $north_tile_y
