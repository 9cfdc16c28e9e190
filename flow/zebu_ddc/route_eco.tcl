# ECO on the routed layout. The repair on the global routes leaves hold misses
# where its estimate of setup was short (the pass-through's first stage). They
# are repaired here on extracted parasitics, the new and resized cells are
# legalized with every other cell locked, and only their nets are routed again.
set block [ord::get_db_block]

proc extract_and_annotate {name} {
  if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    set rules $::env(RCX_RULES)
  } else {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc report_eco {label} {
  puts "route eco, $label: worst setup and hold slack"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# A route with violations is left to sign-off as it stands: extraction refuses
# shorts, and a repair on it would only move them.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::warn FLW 941 "route eco skipped: the router left violations in $drc_report"
  return
}

set_propagated_clock [all_clocks]
extract_and_annotate 5_2_route_eco_before
report_eco before

# what stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold is padded with buffers only: a delay cell put at the driver's end of a
# long net drove it with 400 ps of slew and cost 250 ps of setup.
global_route -start_incremental
set_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -skip_cell_moves

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the nets of changed cells lose their wires and are routed again
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "route eco: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $rerouted]]
detailed_route {*}$::all_args

# the router may leave shorts after the ECO too; sign-off then judges them
if {[catch {extract_and_annotate 5_2_route_eco_after} message]} {
  utl::warn FLW 942 "route eco: no extraction after the repair: $message"
} else {
  report_eco after
}
