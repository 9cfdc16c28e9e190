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

# the row of macros sets the width; what is left goes two parts west, one part east
set sram_block_width [expr {4 * $sram_width + 2 * $sram_face_gap + $sram_back_gap}]
set macro_row_width [expr {8 * $tile_width + 4 * $tile_gap + 2 * $pass_gap + 2 * $tile_sram_gap + $sram_block_width}]
set west_strip [on_grid [expr {($core_ux - $core_lx - $macro_row_width) * $west_share}] 0 $site_width]
set east_strip [expr {$core_ux - $core_lx - $macro_row_width - $west_strip}]

# columns
set tile_x {}
set x [expr {$core_lx + $west_strip}]
for {set column 0} {$column < 8} {incr column} {
  lappend tile_x [on_grid $x $core_lx $site_width]
  if {$column == 3} {
    set sram_block_x [on_grid [expr {$x + $tile_width + $tile_sram_gap}] $core_lx $site_width]
    set x [expr {$x + $tile_width + 2 * $tile_sram_gap + $sram_block_width}]
  } else {
    if {$column == 1 || $column == 4} {
      set x [expr {$x + $tile_width + $pass_gap}]
    } else {
      set x [expr {$x + $tile_width + $tile_gap}]
    }
  }
}
set sram_x {}
set x $sram_block_x
foreach gap [list $sram_face_gap $sram_back_gap $sram_face_gap 0] {
  lappend sram_x [on_grid $x $core_lx $site_width]
  set x [expr {$x + $sram_width + $gap}]
}

# rows: tiles and SRAMs stand against the north and south strips, and the spine
# fills the middle
set south_tile_y [on_grid [expr {$core_ly + $edge_strip}] $core_ly $row_height]
set north_tile_y [on_grid [expr {$core_uy - $edge_strip - $tile_height}] $core_ly $row_height]
set south_sram_y $south_tile_y
set north_sram_y [on_grid [expr {$core_uy - $edge_strip - $sram_height}] $core_ly $row_height]
set spine_ly [expr {$south_tile_y + $tile_height}]
set spine_uy $north_tile_y
