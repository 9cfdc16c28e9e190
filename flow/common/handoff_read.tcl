# hand-off views of one level read back by the timer at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# netlist
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $design]} {
  error "$::env(NETLIST): cells without a Liberty view or module"
}
set ports [llength [get_ports *]]
puts "read back $::env(NETLIST): [llength [get_cells *]] instances, $ports ports"

# parasitics, each file on the linked netlist
foreach spef $::env(SPEFS) {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation }
  puts "read back $spef: [join [split [string trim $annotation] \n] " "]"
}

# Each mode on a netlist linked anew, since constraints add up. A file cut at a
# line end reads without error, so every endpoint must come out constrained.
# Inputs that drive nothing (the top's apb_paddr[1:0]) count as endpoints and are left out.
proc unused_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}

foreach sdc $::env(SDCS) {
  link_design -no_black_boxes $design
  read_spef [lindex $::env(SPEFS) 0]
  read_sdc $sdc
  if {![llength [all_clocks]]} {
    error "$sdc: no clock"
  }
  with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }
  set open {}
  set unused 0
  foreach line [lrange [split $endpoints \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    } elseif {[unused_input $name]} {
      incr unused
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "$sdc: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
  puts [format "read back %s: %d clocks, every endpoint constrained (%d unused inputs), setup WNS %.1f ps, hold WNS %.1f ps at SS" \
    $sdc [llength [all_clocks]] $unused [worst_slack -max] [worst_slack -min]]
}

# timing models, each with one cell of the design's pins
foreach lib $::env(VIEWS) {
  set before [llength [get_lib_cells -quiet */$design]]
  read_liberty $lib
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != $before + 1} {
    error "$lib: no cell $design"
  }
  set pins [llength [get_lib_pins -quiet -of_objects [lindex $cells end]]]
  if {$pins != $ports} {
    error "$lib: $pins pins, the netlist has $ports ports"
  }
  puts "read back $lib: cell $design, $pins pins"
}
