# R and L cells share every outline and pin shape, so these swaps change no wire.

# libraries of the three corners
set platform $::env(PLATFORM_DIR)
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {R L} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/ddc_tile_$corner.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# parasitics of the routed layout, then the constraints, whose port budgets
# count from the registers' mean clock arrival on these wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# hold aimed past the constraints' 8 ps of uncertainty
set hold_margin $::env(ECO_HOLD_MARGIN)
set_clock_uncertainty -hold [expr {8 + $hold_margin}] [all_clocks]

# figures of merit
proc slack_ps {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}
proc tns_ps {side} {
  expr {[sta::total_negative_slack_cmd $side] * 1e12}
}
proc cost {} {
  set setup [slack_ps max]
  set hold [slack_ps min]
  expr {-[tns_ps max] - [tns_ps min] - 20 * min($setup, 0) - 20 * min($hold, 0)}
}
proc summary {label} {
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format end]
    foreach line [split $text "\n"] {
      if {[string match *VIOLATED* $line]} { puts "eco:   $side $line" }
    }
  }
  puts [format "eco: %-22s setup %8.1f ps (tns %9.1f)  hold %8.1f ps (tns %9.1f)  slew slack %7.1f ps" \
    $label [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min] [sta::max_slew_check_slack]]
}

# swap a cell to the other flavour, and back again if the figures got worse
# The slew goal judges the slew at one pin rather than the worst slew slack.
proc try_swap {inst vt {goal timing} {pin ""}} {
  set master [[$inst getMaster] getName]
  if {![regexp {_[RL]$} $master] || [string index $master end] eq $vt || [$inst isDoNotTouch]} {
    return 0
  }
  set cost_before [cost]
  if {$goal eq "slew"} {
    set slew_before [get_property $pin slew_max]
  } else {
    set slew_before [sta::max_slew_check_slack]
  }
  set cell [get_cells [string map {\\ ""} [$inst getName]]]
  replace_cell $cell [regsub {_[RL]$} $master "_$vt"]
  if {$goal eq "slew"} {
    set better [expr {[get_property $pin slew_max] < $slew_before && [cost] <= $cost_before + 0.05}]
  } else {
    set slew_after [sta::max_slew_check_slack]
    set cost_after [cost]
    if {$goal eq "skew"} {
      set better [expr {$cost_after <= $cost_before + 0.05 && $slew_after >= min($slew_before, 0)}]
    } else {
      set better [expr {$cost_after < $cost_before - 0.05 && $slew_after >= min($slew_before, 0)}]
    }
  }
  if {$better} {
    incr ::swaps($vt)
    return 1
  }
  replace_cell $cell $master
  return 0
}

summary "routed"
set ::swaps(L) 0
set ::swaps(R) 0

# cells on failing paths
# Hold misses get slower cells on their data paths; setup misses get faster
# cells on their data paths and on the last buffers of the launching clock.
proc path_cells {side selection} {
  with_output_to_variable lines \
    [list report_checks -path_delay $side {*}$selection -endpoint_path_count 1 -format full_clock_expanded -digits 3]
  set paths {}
  set cells {}
  set clock_cells {}
  set part clock
  foreach line [split $lines "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set cells {}
      set clock_cells {}
      set part launch_clock
    } elseif {[string match "*input external delay*" $line] && $part eq "launch_clock"} {
      set clock_cells {}
      set part data
    } elseif {[string match "*data arrival time*" $line] && $part eq "data"} {
      set capture_cells {}
      set part capture_clock
    } elseif {[string match "*clock uncertainty*" $line] && $part eq "capture_clock"} {
      set part slack
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && $part eq "slack"} {
      lappend paths [list $cells $clock_cells $capture_cells $slack]
      set part done
    } elseif {[regexp {(\S+)/(\S+) \((\S+)\)} $line -> inst pin master]} {
      if {$part eq "launch_clock"} {
        if {[string match clkbuf* $inst] || [string match *u_icg $inst]} {
          lappend clock_cells $inst
        } else {
          set part data
          lappend cells $inst
        }
      } elseif {$part eq "data"} {
        lappend cells $inst
      } elseif {$part eq "capture_clock" && ([string match clkbuf* $inst] || [string match *u_icg $inst])} {
        lappend capture_cells $inst
      }
    }
  }
  return $paths
}

proc repair {side vt rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach path [path_cells $side {-slack_max 0 -group_path_count 400}] {
      lassign $path cells clock_cells capture_cells
      set tried {}
      foreach name [lreverse $cells] {
        if {$name in $tried} continue
        lappend tried $name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        incr changed [try_swap $inst $vt]
      }
      # setup gains from an earlier launch or a later capture, hold from the
      # reverse, and hold also from a capture register of the faster flavour
      if {$side eq "max"} {
        set moves [list $clock_cells L $capture_cells R]
      } else {
        set moves [list $capture_cells L $clock_cells R [lrange $cells end end] L]
      }
      foreach {names flavour} $moves {
        foreach name [lrange [lreverse $names] 0 1] {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            incr changed [try_swap $inst $flavour]
          }
        }
      }
    }
    summary "$side round [expr {$round + 1}]"
    if {!$changed} break
  }
}

# registers' lateness against the mean arrival, and the tree above them
set arrivals [::clock_arrival::sinks clk]
set lateness {}
set means {}
dict for {corner pins} $arrivals {
  set mean [::clock_arrival::mean $pins]
  dict set means $corner $mean
  dict for {pin time} $pins {
    dict set lateness [get_full_name $pin] $corner [expr {$time - $mean}]
  }
}

proc sinks_below {net} {
  global lateness below
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $lateness $name]} {
      lappend found $name
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        set sub [sinks_below [$out getNet]]
        dict set below [$inst getName] $sub
        lappend found {*}$sub
      }
    }
  }
  return $found
}
set below {}
sinks_below [$block findNet [get_full_name [get_ports clk]]]

# data paths into late registers
# A late register that is also short of setup at its data input cannot move
# to the mean until that path is faster.
foreach sink [dict keys $lateness] {
  if {[tcl::mathfunc::max {*}[dict values [dict get $lateness $sink]]] < 20.0} continue
  set inputs [get_pins -of_objects [get_cells -of_objects [get_pins $sink]] -filter "direction == input"]
  foreach path [path_cells max [list -to $inputs -group_path_count 1]] {
    lassign $path cells clock_cells capture_cells slack
    if {$slack > 30.0} continue
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        try_swap $inst L skew
      }
    }
  }
}
summary "late registers' inputs"

# late clock branches
# The port budgets count from the mean arrival, and registers clocked late
# against it miss hold at their inputs and the port skew window. A buffer
# whose registers are all late at every corner is moved to L, and its
# registers' lateness is updated by the arrival that it gained.
set late_limit 0.0
set branches {}
dict for {buffer sinks} $below {
  if {[llength $sinks]} {
    lappend branches [list $buffer [llength $sinks]]
  }
}
foreach entry [lsort -integer -decreasing -index 1 $branches] {
  set buffer [lindex $entry 0]
  set sinks [dict get $below $buffer]
  set least 1e9
  foreach sink $sinks {
    dict for {corner late} [dict get $lateness $sink] {
      set least [expr {min($least, $late)}]
    }
  }
  if {$least < $late_limit} continue
  set inst [$block findInst $buffer]
  if {![string match *_R [[$inst getMaster] getName]]} continue
  set probe [get_pins [lindex $sinks 0]]
  set before [get_property $probe arrival_max_rise]
  if {[try_swap $inst L skew]} {
    # the gain is read at the slow corner and scaled to the others by their mean arrival
    set gain [expr {$before - [get_property $probe arrival_max_rise]}]
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
    foreach sink $sinks {
      dict for {corner late} [dict get $lateness $sink] {
        dict set lateness $sink $corner [expr {$late - $gain * [dict get $means $corner] / $slowest}]
      }
    }
  }
}
summary "late clock branches"

# The port budgets follow the mean arrival, which the swaps above have moved,
# so the constraints are read again before the paths are repaired, and again
# before a last round.
proc constraints_again {} {
  read_sdc $::env(TOP_SDC)
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
}
constraints_again
summary "constraints read again"

repair min R 3
repair max L 3
repair min R 2
repair max L 2
constraints_again
repair max L 2
repair min R 1

# slew at the input pins of long nets
# The driver of each pin over its slew limit is taken to L where that pin's
# slew falls and the timing holds.
with_output_to_variable lines [list report_check_types -max_slew -violators]
foreach line [split $lines "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst pin]} {
    set pin_object [get_pins $inst/$pin]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin_object] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL"} {
        try_swap $inst L slew $pin_object
      }
    }
  }
}
summary "slew"

# lateness of the registers against the mean arrival after the swaps
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set latest -1e9
  set earliest 1e9
  dict for {pin time} $pins {
    set latest [expr {max($latest, $time - $mean)}]
    set earliest [expr {min($earliest, $time - $mean)}]
  }
  set pass_latest -1e9
  dict for {pin time} $pins {
    if {[string match u_pass.* [get_full_name $pin]]} {
      set pass_latest [expr {max($pass_latest, $time - $mean)}]
    }
  }
  puts [format "eco: %s mean arrival %.1f ps, registers from %.1f to %+.1f ps of it, pass-through stages up to %+.1f ps" \
    $corner $mean $earliest $latest $pass_latest]
}

puts "eco: [expr {$::swaps(L) + $::swaps(R)}] cells swapped, $::swaps(L) to L and $::swaps(R) to R"
write_db $::env(ECO_OUTPUT)
