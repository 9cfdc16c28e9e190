# The core clock runs from the clk pin along the spine to its middle and then
# as a binary tree of equal branches to one tap per band of tile columns. The
# tree builder builds only the leaf trees under the taps, so it sees every
# tile's insertion delay and the gates' delays there.
source [file join [file dirname [info script]] .. common clock_gates.tcl]

set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::longest_segment [expr {int($::env(CLOCK_TRUNK_SEGMENT_UM) * $dbu)}]
set levels $::env(CLOCK_TRUNK_LEVELS)

proc place_buffer {name x} {
  set master $::trunk_master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] $::spine_row_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at x that net drives; returns the buffer's output net
proc buffer_at {name x net} {
  set inst [place_buffer $name $x]
  [$inst findITerm A] connect $net
  set output [clock_net ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters on the run from x0 to x1; returns the net that reaches x1
proc run {name net x0 x1} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / double($::longest_segment))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [buffer_at ${name}_repeater_$step [expr {$x0 + ($x1 - $x0) * $step / $steps}] $net]
  }
  return $net
}

# spine between the tile rows, and the span of the tiles' clock pins
set north_edge 1e12
set south_edge -1e12
set pin_xs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
  if {[[$inst getMaster] getName] ne "ddc_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
  lappend pin_xs [lindex [[$inst findITerm clk] getAvgXY] 1]
}
set row_height [$::trunk_master getHeight]
set ::spine_row_y [expr {int(($north_edge + $south_edge) / 2 / $row_height) * $row_height}]
set first_x [tcl::mathfunc::min {*}$pin_xs]
set last_x [tcl::mathfunc::max {*}$pin_xs]

# Registers that take an input port through buffers alone hold their input's
# hold only if they are clocked ahead of the mean arrival: they get a tap of
# their own, with no tile on it, beside the middle of their group.
set port_sinks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set frontier [list [$bterm getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend port_sinks $inst
      }
    }
  }
}
set port_clock_pins {}
foreach inst [lsort -unique $port_sinks] {
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    # a gate copy joins the ports' tap only if all its registers are port registers
    set clock_pin [[$driver getInst] findITerm CLK]
  }
  lappend port_clock_pins $clock_pin
}
set port_clock_pins [lsort -unique $port_clock_pins]
foreach clock_pin $port_clock_pins {
  set gate [$clock_pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $port_sinks [$iterm getInst]] < 0} {
      set port_clock_pins [lsearch -all -inline -not -exact $port_clock_pins $clock_pin]
      break
    }
  }
}

# the clock's sinks leave the port's net, which keeps only the root
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# root beside the pin, feed to the middle of the tile columns
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + [$::trunk_master getWidth]}]
set net [buffer_at clock_trunk_root $root_x $clock_net]
set middle [expr {($first_x + $last_x) / 2}]
set net [buffer_at clock_trunk_middle $middle [run clock_trunk_feed $net $root_x $middle]]

# equal branches down to the taps, each node's buffer driving both halves
set band [expr {($last_x - $first_x) / double((1 << $levels) - 1)}]
set nodes [list [list $middle $net]]
for {set level 1} {$level <= $levels} {incr level} {
  set half [expr {$band * (1 << ($levels - $level)) / 2.0}]
  set next {}
  foreach node $nodes {
    lassign $node x net
    foreach side {-1 1} {
      set child_x [expr {int($x + $side * $half)}]
      set name [expr {$level == $levels ? "clock_tap_[llength $next]" : "clock_trunk_l${level}_[llength $next]"}]
      lappend next [list $child_x [buffer_at $name $child_x [run $name $net $x $child_x]]]
    }
  }
  set nodes $next
}

# every sink to the tap nearest in x; the ports' tap hangs on the first tap's feed
foreach iterm $sinks {
  if {[lsearch -exact $port_clock_pins $iterm] >= 0} continue
  set x [lindex [$iterm getAvgXY] 1]
  set best [lindex $nodes 0]
  foreach node $nodes {
    if {abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} { set best $node }
  }
  $iterm connect [lindex $best 1]
}
set first_tap [$block findInst clock_tap_0]
set port_xs [lmap iterm $port_clock_pins { lindex [$iterm getAvgXY] 1 }]
set port_x [expr {[llength $port_xs] ? [tcl::mathop::+ {*}$port_xs] / [llength $port_xs] : $first_x}]
set port_net [[$first_tap findITerm A] getNet]
# Delay cells set the ports' tap about 40 ps ahead of the mean arrival at SS,
# inside the port skew window of 44.4 ps.
set stage 0
foreach cell $::env(CLOCK_PORT_DELAY_CELLS) {
  set name clock_trunk_ports_[incr stage]
  set port_net [buffer_at $name $port_x $port_net]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
}
set port_net [buffer_at clock_tap_ports $port_x $port_net]
foreach iterm $port_clock_pins { $iterm connect $port_net }

# trunk nets wide on M6 and M7; the taps and the APB clock to the tree builder
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
  }
}
set_dont_touch [get_cells {clock_trunk* clock_tap*}]
set tap_nets [lmap net [$block getNets] { expr {[string match clock_tap*_net [$net getName]] ? [$net getName] : [continue]} }]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets apb_pclk}"
utl::info FLW 930 "clock trunk: [llength $nodes] taps at x [join [lmap node $nodes { format %.1f [expr {[lindex $node 0] / double($dbu)}] }] " "], [llength $port_clock_pins] port register clocks on their own tap"
