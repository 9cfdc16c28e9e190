# hold buffers where the swaps left hold short of the margin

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

# the port nets were held only for the global route's repair
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
  }
}

# routed parasitics and constraints, hold with the ECO's margin
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] [all_clocks]

proc summary {label} {
  foreach side {max min} {
    set slack($side) [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set tns($side) [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  }
  puts [format "hold buffers: %-10s setup %7.1f ps (tns %8.1f)  hold %7.1f ps (tns %8.1f), hold with the margin" \
    $label $slack(max) $tns(max) $slack(min) $tns(min)]
}
summary before

# Each round buffers every path still short of the margin, once. A path that
# one buffer leaves short gets another in the next round, on new routes and
# parasitics.
set setup_reserve 40.0
set buffer_cell BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 3} {incr round} {
  # the first cell input after each short path's startpoint
  # A buffer there sits beside the launching side, which has room, while the
  # capturing registers stand in full gaps. Paths without setup slack to spare
  # for the buffer's delay at SS are left alone.
  set loads {}
  set skipped 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint slack_max] < $setup_reserve} {
      puts [format "hold buffers: %s left alone, setup slack %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
      incr skipped
      continue
    }
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set name [get_full_name $pin]
        if {$name ni $loads} {
          lappend loads $name
        }
        break
      }
    }
  }
  puts "hold buffers: round $round, [llength $loads] to insert, $skipped paths left alone"
  if {![llength $loads]} {
    break
  }

  # insertion beside each load
  global_route -start_incremental
  set nets {}
  set new_cells {}
  foreach name $loads {
    set pin [get_pins $name]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net ni $nets} {
      lappend nets $net
    }

    # at the load pin itself, since a tile's or an SRAM's origin is far from its pins
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location $location \
      -buffer_name hold_eco -net_name hold_eco]
    lappend new_cells [get_full_name $buffer]
  }

  # legal sites for the new buffers alone
  # Fillers give way, every other cell is locked, and the fillers come back in
  # the gaps that are left.
  set filler_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
      lappend filler_masters [$master getName]
    }
  }
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $new_cells} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  filler_placement $filler_masters
  global_connect
  foreach name $new_cells {
    lappend nets [[[$block findInst $name] findITerm Y] getNet]
  }

  # new routes for the split nets
  source $::env(FASTROUTE_TCL)
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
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
  puts "hold buffers: round $round, [llength $new_cells] inserted, [llength $nets] nets routed again, $markers router violations"
  if {$markers} {
    error "the router left $markers violations, see $::env(ECO_DRC)"
  }

  # timing on the new routes
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  summary "round $round"
}
summary after
write_db $::env(ECO_OUTPUT)
