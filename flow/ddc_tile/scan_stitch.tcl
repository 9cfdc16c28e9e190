# lane registers free again for repair and legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location
# Chain 0 snakes through the west half from scan_in[0] to scan_out[0], chain 1 through
# the east half. Each half has an even number of strips, so both chains end at the
# south edge beside their scan_out pins.
set block [ord::get_db_block]
set strips_per_chain 4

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

set flops [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  concat [centre $inst] [list $inst]
}]]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

foreach chain {0 1} members $chains {
  set strip_size [expr {int(ceil([llength $members] / double($strips_per_chain)))}]
  set order {}
  for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
    set part [lrange $members [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $part]
  }

  # scan_in reaches the chain through a buffer at its pin, as every other input does
  set in_net [port_net "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[ord::get_db_core] yMin]
  $buffer setPlacementStatus PLACED

  # then each QN to the next SI
  foreach entry $order {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the tie cell that held scan_out in the RTL gives way to the last QN, which reaches
  # the pin through a buffer there unless a port buffer already stands between
  set out_net [port_net "scan_out\[$chain\]"]
  set port_buffer 0
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      # a port buffer stands between: keep it, and drive its input
      set out_net [[$tie findITerm A] getNet]
      set port_buffer 1
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
      }
    }
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 921 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $order end 2]
  set last_net [[$last findITerm QN] getNet]
  if {$port_buffer} {
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $last_net
    }
    foreach term [$out_net getBTerms] {
      $term disconnect
      $term connect $last_net
    }
    odb::dbNet_destroy $out_net
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $out_net
    set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [[ord::get_db_core] yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 922 "scan chain $chain: [llength $order] flops, from [[lindex $order 0 2] getName] to [$last getName]"
}

global_connect
