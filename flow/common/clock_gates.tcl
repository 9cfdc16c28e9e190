# A clock gate gets a copy for each square of the die that its registers
# occupy, at most CLOCK_GATE_FANOUT registers each, so that every gated net is
# local. The tree builder then counts the gate's delay into the tree's balance
# instead of building a deep branch behind each gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set square [expr {int($::env(CLOCK_GATE_SQUARE_UM) * $dbu)}]
set fanout $::env(CLOCK_GATE_FANOUT)
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master

  # registers by square, then split into runs of at most fanout from west to east
  set squares {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend squares "[expr {$x / $square}],[expr {$y / $square}]" [list $x $y $iterm]
  }
  set groups {}
  foreach members [dict values $squares] {
    set members [lsort -integer -index 0 $members]
    set parts [expr {int(ceil([llength $members] / double($fanout)))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend groups [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }

  # the gate keeps the first group; each other group gets a copy at its centre
  foreach members $groups {
    set center_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    if {$members eq [lindex $groups 0]} {
      $gate setLocation $center_x $center_y
      continue
    }
    set name clock_gate_copy_$copies
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated_net [odb::dbNet_create $block clock_gated_$copies]
    $gated_net setSigType CLOCK
    [$copy findITerm GCLK] connect $gated_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $gated_net
    }
    $copy setLocation $center_x $center_y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 931 "clock gates: [llength $gates] gates, $copies copies of at most $fanout registers in squares of $::env(CLOCK_GATE_SQUARE_UM) um"
