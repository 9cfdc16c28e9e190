source [file join [file dirname [info script]] geometry.tcl]

# The pass-through stages stand in the gaps after tile columns 1 and 4, each
# bit beside the row nearest its port. The columns are fixed before global
# placement, which would otherwise pull them into the strips.

# the register behind a port, past the inverter that a flop with only QN needs
proc port_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore]} continue
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no register on port $port_name"
}

proc port_y {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of one strip with what already stands in them, in microns from the west
proc strip_rows {strip_lx strip_ux} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set lx [expr {max([microns [$box xMin]], $strip_lx)}]
    set ux [expr {min([microns [$box xMax]], $strip_ux)}]
    if {$ux - $lx < 2.0} continue
    dict set rows [microns [$box yMin]] [list $lx $ux [$row getOrient] {}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [microns [$box yMin]]
    if {![dict exists $rows $y]} continue
    lassign [dict get $rows $y] lx ux orient taken
    lappend taken [list [microns [$box xMin]] [microns [$box xMax]]]
    dict set rows $y [list $lx $ux $orient $taken]
  }
  return $rows
}

# first free place of the given width in a row, counted from its west or east end
proc free_place {row width from_east site_width} {
  lassign $row lx ux orient taken
  set step $site_width
  set count [expr {int(floor(($ux - $lx - $width) / $step))}]
  for {set slot 0} {$slot <= $count} {incr slot} {
    if {$from_east} {
      set x [expr {$ux - $width - $slot * $step}]
    } else {
      set x [expr {$lx + $slot * $step}]
    }
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] + 0.108 && $x + $width > [lindex $span 0] - 0.108} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

proc place_column {rows port_names from_east site_width row_height} {
  set row_ys [lsort -real [dict keys $rows]]
  foreach port_name $port_names {
    set inst [port_register $port_name]
    set width [microns [[$inst getMaster] getWidth]]
    set wanted [port_y $port_name]
    set by_distance [lsort -real -index 0 [lmap y $row_ys {list [expr {abs($y + $row_height / 2 - $wanted)}] $y}]]
    set placed 0
    foreach candidate $by_distance {
      set y [lindex $candidate 1]
      set x [free_place [dict get $rows $y] $width $from_east $site_width]
      if {$x eq ""} continue
      lassign [dict get $rows $y] lx ux orient taken
      lappend taken [list $x [expr {$x + $width}]]
      dict set rows $y [list $lx $ux $orient $taken]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
      $inst setPlacementStatus FIRM
      puts $::sites [format "%s\t%d\t%d\t%.3f\t%.3f" [$inst getName] [regexp -inline {\d+} $port_name] \
        [expr {[string match pass_out* $port_name] ? 2 : 1}] $x $y]
      set placed 1
      break
    }
    if {!$placed} {
      error "no room for the register of $port_name"
    }
  }
}

set pass_inputs {}
set pass_outputs {}
for {set bit 0} {$bit < 1200} {incr bit} {
  lappend pass_inputs "pass_in\[$bit\]"
  lappend pass_outputs "pass_out\[$bit\]"
}

# the sites, for the bit-slice figure after routing
set ::sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $::sites "instance\tlane\tstage\tx_um\ty_um"

set stage1_lx [expr {[lindex $tile_x 1] + $tile_width}]
set stage2_lx [expr {[lindex $tile_x 4] + $tile_width}]
place_column [strip_rows $stage1_lx [lindex $tile_x 2]] $pass_inputs 0 $site_width $row_height
place_column [strip_rows $stage2_lx [lindex $tile_x 5]] $pass_outputs 0 $site_width $row_height
close $::sites

# The reduction's first stage merges the partial ranges of tile pairs (n0 n1,
# n2 n3 and so on to s6 s7). Its registers stand in the spine between the
# pair's range pins, since the tile's range outputs and the comparison leave
# no time for the wire to the chain's root, up to 200 um from the west pairs.
proc range_pin_center {tile_name} {
  set xs {}
  set ys {}
  foreach iterm [[[ord::get_db_block] findInst $tile_name] getITerms] {
    if {[string match range_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
  }
  if {[llength $xs] == 0} {
    error "no range pins on $tile_name"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set tile_order {n0 n1 n2 n3 n4 n5 n6 n7 s0 s1 s2 s3 s4 s5 s6 s7}
set range_flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_reduce\.g_stage1\\?\[([0-9]+)\\?\]\.merged} [$inst getName] -> pair] && [[$inst getMaster] isSequential]} {
    dict lappend range_flops $pair $inst
  }
}
if {[dict size $range_flops] != 8} {
  error "found the first reduction stage for [dict size $range_flops] tile pairs, not 8"
}

set range_halfwidth 12.0
foreach pair [lsort -integer [dict keys $range_flops]] {
  lassign [range_pin_center u_tile_[lindex $tile_order [expr {2 * $pair}]]] x0 y0
  lassign [range_pin_center u_tile_[lindex $tile_order [expr {2 * $pair + 1}]]] x1 y1
  set center [expr {($x0 + $x1) / 2}]
  set wanted [expr {($y0 + $y1) / 2}]
  set rows [strip_rows [on_grid [expr {$center - $range_halfwidth}] $core_lx $site_width] \
    [on_grid [expr {$center + $range_halfwidth}] $core_lx $site_width]]
  set row_ys [lsort -real [dict keys $rows]]
  set by_distance [lsort -real -index 0 [lmap y $row_ys {list [expr {abs($y + $row_height / 2 - $wanted)}] $y}]]
  set by_name [lsort -dictionary -index 0 [lmap inst [dict get $range_flops $pair] {list [$inst getName] $inst}]]
  foreach inst [lmap entry $by_name {lindex $entry 1}] {
    set width [microns [[$inst getMaster] getWidth]]
    set placed 0
    foreach candidate $by_distance {
      set y [lindex $candidate 1]
      set x [free_place [dict get $rows $y] $width 0 $site_width]
      if {$x eq ""} continue
      lassign [dict get $rows $y] lx ux orient taken
      lappend taken [list $x [expr {$x + $width}]]
      dict set rows $y [list $lx $ux $orient $taken]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
      $inst setPlacementStatus FIRM
      set placed 1
      break
    }
    if {!$placed} {
      error "no room for [$inst getName] beside tile pair $pair"
    }
  }
  puts [format "range stage 1, pair %d: %d registers around x = %.1f um, y = %.1f um" \
    $pair [llength [dict get $range_flops $pair]] $center $wanted]
}

# The return buffer's write side stands at mem_rsp_valid: the two entries'
# clock gates, whose enables come from that port within its 400 ps budget and
# are clocked about 180 ps before their registers, and the registers that take
# part in the enable (the ready flop, the write pointer and the count). Placed
# by wire alone, those registers are pulled towards the tag queue, up to 100 um
# east, and the enable's path then takes more than its budget leaves.
set valid_y [port_y mem_rsp_valid]
set return_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_mem\.rsp_ready_q\$} $name] || [regexp {^u_mem\.u_returns\.(wr_ptr|count)} $name]
      || [regexp {^u_mem\.u_returns\.g_gated\.g_entry\\?\[[0-9]+\\?\]\.u_cg\.u_icg$} $name]} {
    lappend return_cells $inst
  }
}
if {[llength $return_cells] != 6} {
  error "found [llength $return_cells] cells of the return buffer's write side, not 6: [lmap inst $return_cells {$inst getName}]"
}
set rows [strip_rows $core_lx [expr {$core_lx + 16.0}]]
set row_ys [lsort -real [dict keys $rows]]
set by_distance [lsort -real -index 0 [lmap y $row_ys {list [expr {abs($y + $row_height / 2 - $valid_y)}] $y}]]
foreach inst [lsort -dictionary [lmap inst $return_cells {$inst getName}]] {
  set inst [[ord::get_db_block] findInst $inst]
  set width [microns [[$inst getMaster] getWidth]]
  set placed 0
  foreach candidate $by_distance {
    set y [lindex $candidate 1]
    set x [free_place [dict get $rows $y] $width 0 $site_width]
    if {$x eq ""} continue
    lassign [dict get $rows $y] lx ux orient taken
    lappend taken [list $x [expr {$x + $width}]]
    dict set rows $y [list $lx $ux $orient $taken]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
      [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
    set placed 1
    puts [format "return buffer: %s at x = %.2f um, y = %.2f um" [$inst getName] $x $y]
    break
  }
  if {!$placed} {
    error "no room for [$inst getName] beside mem_rsp_valid"
  }
}
