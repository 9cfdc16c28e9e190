source [file join [file dirname [info script]] geometry.tcl]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# tiles: north row upright, south row mirrored about the spine
foreach name [instances_of ddc_tile] {
  if {![regexp {u_tile_([ns])([0-7])$} $name -> row column]} {
    error "tile instance $name has no row and column in its name"
  }
  if {$row eq "n"} {
    set x [lindex $north_tile_x $column]
  } else {
    set x [lindex $south_tile_x $column]
  }
  if {$row eq "n"} {
    place_macro -macro_name $name -location [list $x $north_tile_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_tile_y] -orientation MX
  }
}

# SRAMs: coefficient memories in the north row, select memories in the south
# row, each with its pin edge to the east, facing its own channel
set coefficient_srams [lsearch -all -inline [instances_of fakeram_256x128] *sram_c*]
set select_srams [lsearch -all -inline [instances_of fakeram_256x128] *sram_s*]
if {[llength $coefficient_srams] != 4 || [llength $select_srams] != 4} {
  error "expected four coefficient and four select SRAMs"
}
foreach name $coefficient_srams x $north_sram_columns {
  place_macro -macro_name $name -location [list $x $north_sram_y] -orientation MY
}
foreach name $select_srams x $south_sram_columns {
  place_macro -macro_name $name -location [list $x $south_sram_y] -orientation R180
}

foreach name [concat [instances_of ddc_tile] [instances_of fakeram_256x128]] {
  [$block findInst $name] setPlacementStatus FIRM
}

puts [format "floorplan: core %.3f x %.3f, west strip %.3f, east strip %.3f, spine %.3f to %.3f (%.3f)" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $west_strip $east_strip \
  $spine_ly $spine_uy [expr {$spine_uy - $spine_ly}]]
