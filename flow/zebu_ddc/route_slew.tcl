# nets over the slew limit at SS, routed again alone

# libraries of the slow corner
set platform $::env(PLATFORM_DIR)
foreach vt {R L} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $::env(TILE_VIEWS)/ddc_tile_slow.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# nets of the pins over the limit
with_output_to_variable lines [list report_check_types -max_slew -violators]
set nets {}
foreach line [split $lines "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst pin]} {
    set net [[[$block findInst $inst] findITerm $pin] getNet]
    if {[$net getSigType] ne "CLOCK" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  puts [format "slew nets: %s, %.1f um before" [$net getName] [expr {[[$net getWire] getLength] / 1000.0}]]
}

# new global and detailed routes for those nets alone
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $::env(ECO_DRC)]} {
  set report [open $::env(ECO_DRC)]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $report
}
foreach net $nets {
  puts [format "slew nets: %s, %.1f um after" [$net getName] [expr {[[$net getWire] getLength] / 1000.0}]]
}
puts "slew nets: [llength $nets] routed again, $markers router violations"
if {$markers} {
  error "the router left $markers violations, see $::env(ECO_DRC)"
}
write_db $::env(ECO_OUTPUT)
