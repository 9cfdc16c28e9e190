# the top and every tile instance timed flat at one corner, each level on its own parasitics
set report_file $::env(REPORT)
set failures {}
close [open $report_file w]

proc note {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    note "flat timing: failed, [llength $::failures] of its checks"
    exit 1
  }
  note "flat timing: passed"
  exit 0
}

# mode, corner and inputs
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}
if {$corner ni {slow typical fast}} {
  fail "corner '$corner' is none of slow, typical and fast"
}

foreach name {SDC TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name not given"
  } elseif {![file readable $::env($name)]} {
    fail "missing file: $::env($name) ($name)"
  }
}
foreach name {FLOW_HOME TOP_DESIGN TILE_DESIGN CLOCKS TILE_CLOCKS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name not given"
  }
}
if {[llength $failures]} {
  finish
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(MACRO_LIBS) {
  if {![file readable $lib]} {
    fail "missing file: $lib (MACRO_LIBS)"
  }
}
if {[llength $failures]} {
  finish
}

set tag [dict get {slow SS typical TT fast FF} $corner]
note "flat timing of $::env(TOP_DESIGN) with its $::env(TILE_DESIGN) instances, mode $mode, $corner corner ($tag), propagated clocks"
note "top: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
note "tile: $::env(TILE_NETLIST), $::env(TILE_SPEF)"

# libraries of the corner, all three threshold flavours; the SRAMs have a typical view only
foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# both netlists, linked through the tile's module
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(TOP_DESIGN)]} {
  fail "netlist: cells without a Liberty view or module, see the log"
  finish
}
set tiles [lmap inst [get_cells -quiet -filter "ref_name == $::env(TILE_DESIGN)" *] { get_full_name $inst }]
if {![llength $tiles]} {
  fail "netlist: no instance of $::env(TILE_DESIGN) in $::env(TOP_DESIGN)"
  finish
}
note "[llength $tiles] tile instances: [join $tiles " "]"

# parasitics: the tile's file on each instance, then the top's
foreach tile $tiles {
  if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
    fail "unannotated: the tile's SPEF on $tile: $message"
  }
}
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "unannotated: the top's SPEF: $message"
}

# Drivers without parasitics, by level. A driver whose net has no load, or a
# cell without inputs (a tie cell), carries no timing and is left out.
proc idle_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    set instance [get_cells -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $instance -filter "direction == input"]]} {
      return 1
    }
  } else {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
      return 0
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return [expr {$loads == 0}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [dict create top,none 0 top,part 0 tile,none 0 tile,part 0 idle 0]
set examples [dict create top {} tile {}]
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind none
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set kind part
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    if {[idle_driver $name]} {
      dict incr counts idle
      continue
    }
    set level [expr {[lindex [split $name /] 0] in $tiles ? "tile" : "top"}]
    dict incr counts $level,$kind
    if {[llength [dict get $examples $level]] < 5} {
      dict lappend examples $level $name
    }
  }
}
if {$kind eq ""} {
  fail "unannotated: no count from report_parasitic_annotation"
}
note [format "drivers without parasitics: top %d (%d in part), tiles %d (%d in part), %d idle or constant left out" \
  [dict get $counts top,none] [dict get $counts top,part] [dict get $counts tile,none] [dict get $counts tile,part] [dict get $counts idle]]
if {[dict get $counts tile,none] + [dict get $counts tile,part] > 0} {
  fail "unannotated: [expr {[dict get $counts tile,none] + [dict get $counts tile,part]}] tile drivers, such as [join [dict get $examples tile] ", "]"
}
if {[dict get $counts top,none] + [dict get $counts top,part] > 0} {
  fail "unannotated: [expr {[dict get $counts top,none] + [dict get $counts top,part]}] top drivers, such as [join [dict get $examples top] ", "]"
}

# The tree is built, so the port budgets count from its mean arrival. In the
# flat design that mean takes in the tiles' registers too.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# clocks
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name missing"
  } else {
    set registers [llength [all_registers -clock $clock]]
    note [format "clock %s: period %.2f ps, %d registers" $name [get_property $clock period] $registers]
    if {!$registers} {
      fail "clock $name reaches no register"
    }
  }
}
with_output_to_variable clock_check { set clocks_clean [check_setup -verbose -no_clock -multiple_clock -generated_clocks] }
if {!$clocks_clean} {
  fail "clock missing at register clock pins or several on one: [string trim [join [lrange [split $clock_check \n] 0 4] " "]]"
}

# clock arrival and skew at the register clock pins, by level
note "clock arrival: late arrival of the rising edge at each register clock pin, propagated clocks, the constraints' late derate"
foreach name $::env(CLOCKS) {
  if {[get_clocks -quiet $name] eq ""} {
    continue
  }
  set arrivals [dict create]
  set unread {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unread [get_full_name $pin]
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    dict lappend arrivals [expr {$level in $tiles ? $level : "top"}] $arrival
    dict lappend arrivals all $arrival
  }
  if {[llength $unread]} {
    fail "clock $name: no arrival at [llength $unread] register clock pins, such as [join [lrange $unread 0 4] ", "]"
  }
  set levels [expr {$name in $::env(TILE_CLOCKS) ? [list top {*}$tiles all] : {top all}}]
  foreach level $levels {
    if {![dict exists $arrivals $level]} {
      fail "clock $name $level: registers 0"
      continue
    }
    set values [dict get $arrivals $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    note [format "clock %s %s: registers %d, arrival min/mean/max %.1f/%.1f/%.1f ps, skew %.1f ps" $name $level \
      [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
}

# unconstrained endpoints, by name
with_output_to_variable endpoint_check { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $endpoint_check -> unconstrained
note "unconstrained endpoints: $unconstrained"
set endpoints [regexp -all -inline -line {^\s+(\S+)\s*$} $endpoint_check]
foreach {line endpoint} $endpoints {
  note "unconstrained endpoint: $endpoint"
}
if {[llength $endpoints] / 2 != $unconstrained} {
  fail "unconstrained endpoints: $unconstrained counted, [expr {[llength $endpoints] / 2}] named"
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
note [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  fail "setup and hold: no path was timed"
}
if {$setup_wns < 0} {
  fail [format "setup: WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold: WNS %.1f ps" $hold_wns]
}
note ""

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
finish
