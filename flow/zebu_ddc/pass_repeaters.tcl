# The pass-through bus switches about half its bits every cycle and has slack
# to spare after each register stage, so its repeaters are planned for power.
# The repair's buffers from each stage's register onward are taken out, and
# one repeater stands beside the register and then one in a gap between macros
# at most every repeater_span microns along the bit's row. Other loads of a
# register, such as a scan input, are left to the design repair that follows.
# The repeaters and their nets are dont_touch: the timing repair would else
# buffer the bus again for slack that it does not need.

# Spans and cells from global-route estimates at SS: BUFx4f between the stages
# leaves 164 ps at the worst bit (BUFx2 missed by 117 ps), BUFx6f towards the
# output port 9 ps.
set ::repeater_span 115.0
set repeater_cells [dict create 1 BUFx4f_ASAP7_75t_R 2_n BUFx6f_ASAP7_75t_R]

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the buffers that fan out from a driver's pin, and the pins that they reach;
# a buffer that drives a port stays
proc buffer_tree {iterm} {
  set buffers {}
  set loads {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_repeater $inst] && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $load
      }
    }
  }
  return [list $buffers $loads]
}

# macros as x spans, each with its y span
set ::pass_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::pass_macros [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
}

# the macros that a row at y crosses, as x spans from the west
proc blocked_along {y} {
  set spans {}
  foreach macro $::pass_macros {
    lassign $macro lx ux ly uy
    if {$y >= $ly && $y <= $uy} {
      lappend spans [list $lx $ux]
    }
  }
  return [lsort -real -index 0 $spans]
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# repeaters from the load back to the driver, each as far from the one after
# it as the span allows, moved east into the gap after a macro that covers it;
# the last stands beside the register, whose own output is weak
proc plan_repeaters {driver load} {
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $load] x1 y1
  set spans [blocked_along $y1]
  set sites {}
  set reach $x1
  while {$reach - $x0 > $::repeater_span} {
    set x [expr {$reach - $::repeater_span}]
    for {set index 0} {$index < [llength $spans]} {incr index} {
      lassign [lindex $spans $index] lx ux
      if {$x >= $lx - 0.5 && $x <= $ux + 0.5} {
        set next [lindex $spans [expr {$index + 1}] 0]
        set x [expr {$next eq "" ? $ux + 2.0 : ($ux + $next) / 2}]
      }
    }
    if {$x <= $x0 || $x >= $reach} {
      error "no place for a repeater between x = $x0 and $reach on the row at y = $y1"
    }
    lappend sites [list $x $y1]
    set reach $x
  }
  lappend sites [list $x0 $y0]
  return $sites
}

proc rebuffer_segment {driver_pin far_loads repeater_cell} {
  lassign [buffer_tree $driver_pin] buffers loads
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set removed [llength $buffers]
  set added 0
  foreach load $far_loads {
    set target [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    foreach site [plan_repeaters $driver_pin $load] {
      set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $target \
        -location $site -buffer_name pass_repeater -net_name pass_hop]
      set target [get_pins "[get_full_name $repeater]/A"]
      lappend ::pass_repeaters $repeater
      incr added
    }
  }
  return [list $removed $added]
}

# both stages' registers first, since the repair's buffers go as each segment is done
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_pass\.stage(1|2_n)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    lappend stages [list $inst $stage $bit]
  }
}
if {[llength $stages] != 2400} {
  error "found [llength $stages] pass-through registers, not 2400"
}

set ::pass_repeaters {}
set removed 0
set added 0
foreach entry $stages {
  lassign $entry inst stage bit
  if {$stage eq "1"} {
    set far [$block findInst "u_pass.stage2_n\[$bit\]\$_DFF_P_"]
    if {$far eq "NULL"} {
      error "no second stage for pass-through bit $bit"
    }
    set far_loads [list [$far findITerm D]]
  } else {
    set far_loads {}
    foreach iterm [[[$block findBTerm "pass_out\[$bit\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend far_loads [[$iterm getInst] findITerm A]
      }
    }
    if {[llength $far_loads] != 1} {
      error "pass_out\[$bit\] is not driven by one port buffer"
    }
  }
  set driver [$inst findITerm QN]
  lassign [rebuffer_segment $driver $far_loads [dict get $repeater_cells $stage]] out in
  incr removed $out
  incr added $in
}
foreach repeater $::pass_repeaters {
  set_dont_touch [get_nets -of_objects [get_pins "[get_full_name $repeater]/Y"]]
}
set_dont_touch $::pass_repeaters
puts "pass-through repeaters: $removed buffers removed, $added placed"

# The input segment: the port's buffer, a BUFx2 moved to the port, drives the
# wire to the first stage alone, at most about 126 um. Its delay there covers
# most of the hold that the port's minimum delay of 0 asks at FF, against a
# register clocked near the mean, and still leaves setup slack at SS.
# Left to the repair, the segment gets chains of small buffers, whose wires
# the placement's estimate takes at about half their routed load. The net is
# held through the tree stage's setup repair (flow/zebu_ddc/post_cts.tcl) and
# free for hold repair; the buffer is held.
set port_buffers {}
set removed 0
set input_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_lx [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach entry $stages {
  lassign $entry inst stage bit
  if {$stage ne "1"} continue
  set loads {}
  foreach iterm [[[$block findBTerm "pass_in\[$bit\]"] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
    error "pass_in\[$bit\] does not meet one input buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  lassign [buffer_tree [$port_buffer findITerm Y]] buffers far
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
  }
  incr removed [llength $buffers]
  set far {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$far ne [list "[$inst getName]/D"]} {
    error "pass_in\[$bit\]'s buffer drives $far, not the first stage's D"
  }
  $port_buffer swapMaster $input_cell
  set box [[$block findBTerm "pass_in\[$bit\]"] getBBox]
  $port_buffer setLocation [expr {$core_lx + 2 * $site_width}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend port_buffers [$port_buffer getName]
}
set_dont_touch [get_cells $port_buffers]
puts "pass-through input buffers: $removed buffers removed, [llength $port_buffers] port buffers sized and moved"
