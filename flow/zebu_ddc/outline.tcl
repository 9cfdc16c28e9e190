# core and die from the measured areas: the top's cells with their scan twins, the
# tiles' cells at their own utilization, and the SRAMs, over the core at the flat target
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/ddc_tile.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(NETLIST)
link_design zebu_ddc

source [file join [file dirname [info script]] channels.tcl]
set target $::env(UTILIZATION)
set tile_target $::env(TILE_UTILIZATION)
set margin $::env(CORE_MARGIN_UM)
set db [ord::get_db]
set row_height 0.27
set site_width 0.054

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# own cells, each flop counted as its scan twin
set top_area 0.0
set tile_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    ddc_tile { set tile_area [expr {$tile_area + $tile_target * [master_area $master]}] }
    fakeram_256x128 { set sram_area [expr {$sram_area + [master_area $master]}] }
    default {
      set twin [$db findMaster [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]]
      set top_area [expr {$top_area + [master_area $twin]}]
    }
  }
}
set flat_area [expr {$top_area + $tile_area + $sram_area}]

set tile [$db findMaster ddc_tile]
set sram [$db findMaster fakeram_256x128]
set tile_width [expr {[$tile getWidth] / 1000.0}]
set tile_height [expr {[$tile getHeight] / 1000.0}]
set sram_width [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]

# width: the macro row and the west and east strips
set sram_block_width [expr {4 * ($sram_width + $sram_channel)}]
set macro_row_width [expr {8 * $tile_width + 4 * $tile_gap + 2 * $pass_gap + $tile_sram_gap + $sram_block_width}]
set width [expr {ceil(($macro_row_width + $west_strip_least + $east_strip_least) / $site_width) * $site_width}]

# height: the flat target, but no less than an SRAM row and a tile row with the
# least spine between them
set target_height [expr {$flat_area / $target / $width}]
set stack_height [expr {2 * $edge_strip + $spine_least + $sram_height + $tile_height}]
set rows [expr {2 * int(ceil(max($target_height, $stack_height) / $row_height / 2))}]
set height [expr {$rows * $row_height}]
set used [expr {$flat_area / ($width * $height)}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(OUTLINE) w]
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
close $out

puts [format "outline: top cells %.1f um2 with scan flops, tiles %.1f um2 (%.1f%% of 16 x %.3f x %.3f), SRAMs %.1f um2, flat %.1f um2" \
  $top_area $tile_area [expr {100 * $tile_target}] $tile_width $tile_height $sram_area $flat_area]
puts [format "outline: width %.3f um from the macro row %.3f um; height %.3f um at %.0f%%, %.3f um for the macro stack" \
  $width $macro_row_width $target_height [expr {100 * $target}] $stack_height]
puts [format "outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, flat utilization %.1f%%, aspect %.2f" \
  $width $height $rows $die_width $die_height [expr {100 * $used}] [expr {$width / $height}]]
