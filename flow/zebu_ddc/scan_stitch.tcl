# scan chains by location
# Chain k enters at scan_in[k], runs through chain k mod 2 of tile k/2 (north
# tiles 0-7, south tiles 8-15), then through a slice of the top's core-clock
# flops between that tile and the west strip, a share of the west strip's
# flops, and last a share of the APB flops, so that every scan_out is driven
# from the west strip. Lockup latches stand where a chain leaves a tile and
# where it changes from the core clock to the APB clock.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 32

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 920 "no net on port $name"
  }
  return [$term getNet]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock of each scan flop, traced from the clock ports through the clock gates
set domain [dict create]
foreach clock {clk apb_pclk} {
  set pending [list [port_net $clock]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set domain [$inst getName] $clock
      }
    }
  }
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain [$inst getName]]} {
    utl::error FLW 923 "[$inst getName]: clock not traced to clk or apb_pclk"
  }
  set entry [concat [centre $inst] [list $inst] [[[$inst findITerm CLK] getNet] getId]]
  if {[dict get $domain [$inst getName]] eq "clk"} {
    lappend core_flops $entry
  } else {
    lappend apb_flops $entry
  }
}

# the west strip ends at the first tile column
set west_edge [[[$block findInst u_tile_n0] getBBox] xMin]
set west_flops {}
set spine_flops {}
foreach entry $core_flops {
  if {[lindex $entry 0] < $west_edge} {
    lappend west_flops $entry
  } else {
    lappend spine_flops $entry
  }
}

# Slices of equal size from west to east; the four slices of tile column c go
# to the chains of tiles c and 8+c.
proc split_equal {entries parts} {
  set size [llength $entries]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $size / $parts}]
    set last [expr {($part + 1) * $size / $parts - 1}]
    lappend result [lrange $entries $first $last]
  }
  return $result
}

set slices [split_equal [lsort -integer -index 0 $spine_flops] $chains]
set slice_of [dict create]
for {set column 0} {$column < 8} {incr column} {
  foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {16 + 2 * $column}] [expr {17 + 2 * $column}]] \
          slice [lrange $slices [expr {4 * $column}] [expr {4 * $column + 3}]] {
    # Flops behind one clock gate follow each other, by height within the gate,
    # so that a scan path joins two flops of different gates only once for each
    # gate. Neighbours on different branches of the tree each needed hold buffers.
    if {$chain < 16} {
      set slice [lsort -integer -decreasing -index 1 $slice]
    } else {
      set slice [lsort -integer -index 1 $slice]
    }
    dict set slice_of $chain [lsort -integer -index 3 $slice]
  }
}

# West strip and APB shares by height, matched to the scan_out pins by height,
# each running east to west so that the last flop is the one nearest the pin.
set pin_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend pin_order [list $chain [lindex [pin_centre "scan_out\[$chain\]"] 1]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set west_shares [split_equal [lsort -integer -index 1 $west_flops] $chains]
set apb_shares [split_equal [lsort -integer -index 1 $apb_flops] $chains]
set west_of [dict create]
set apb_of [dict create]
foreach pin $pin_order west $west_shares apb $apb_shares {
  set chain [lindex $pin 0]
  # A synchronizer's first stage never ends a chain, nor the core clock's part
  # of one, where a lockup latch or the scan output would load it.
  set west [lsort -integer -decreasing -index 0 $west]
  while {[llength $west] > 1 && [string match *stage1* [[lindex $west end 2] getName]]} {
    set west [linsert [lrange $west 0 end-1] 0 [lindex $west end]]
  }
  dict set west_of $chain $west

  set apb [lsort -integer -decreasing -index 0 $apb]
  while {[llength $apb] > 1 && [string match *stage1* [[lindex $apb end 2] getName]]} {
    set apb [linsert [lrange $apb 0 end-1] 0 [lindex $apb end]]
  }
  dict set apb_of $chain $apb
}

proc lockup {name clock_net data_net near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  $latch setLocation [lindex $near 0] [lindex $near 1]
  $latch setPlacementStatus PLACED
  return $out
}

proc next_link {previous entries} {
  foreach entry $entries {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

set core_clock [port_net clk]
set apb_clock [port_net apb_pclk]
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile_number [expr {$chain / 2}]
  set tile_name [expr {$tile_number < 8 ? "u_tile_n$tile_number" : "u_tile_s[expr {$tile_number - 8}]"}]
  set tile [$block findInst $tile_name]
  set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set previous [$tile_out getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${tile_name}_scan_out_[expr {$chain % 2}]"]
    $tile_out connect $previous
  }

  # the tile's last flop is clocked through its own tree
  set box [$tile_out getBBox]
  set previous [lockup "scan_lockup_tile_$chain" $core_clock $previous [list [$box xMin] [$box yMin]]]
  set previous [next_link $previous [dict get $slice_of $chain]]
  set previous [next_link $previous [dict get $west_of $chain]]
  set apb [dict get $apb_of $chain]
  if {[llength $apb]} {
    set near [lindex $apb 0]
    set previous [lockup "scan_lockup_apb_$chain" $core_clock $previous [lrange $near 0 1]]
    set previous [next_link $previous $apb]
  }
  set last_net $previous

  # the tie cell that held scan_out in the RTL gives way to the chain's end,
  # through the port buffer where one stands
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    utl::error FLW 924 "scan_out\[$chain\] has no driver"
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    set out_net [[$tie findITerm A] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
  }
  if {![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 921 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
  }
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  set pin [pin_centre "scan_out\[$chain\]"]
  $buffer setLocation [lindex $pin 0] [lindex $pin 1]
  $buffer setPlacementStatus PLACED

  utl::info FLW 922 [format "scan chain %d: tile %s, %d spine, %d west and %d APB flops" $chain $tile_name \
    [llength [dict get $slice_of $chain]] [llength [dict get $west_of $chain]] [llength $apb]]
}

global_connect
