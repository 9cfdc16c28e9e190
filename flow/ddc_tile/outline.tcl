# core and die from the synthesized cells with their scan twins, taps included
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set target $::env(UTILIZATION)
set margin $::env(CORE_MARGIN_UM)
set tap_pitch 25.0
set db [ord::get_db]
set row_height 0.27
set site_width 0.054

# cell area, each flop counted as its scan twin
set cells 0
set area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set twin [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]
  set twin_master [$db findMaster $twin]
  incr cells
  set area [expr {$area + $cell_area}]
  set scan_area [expr {$scan_area + [$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
}
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]

# core of the given height to width ratio, grown until cells and taps fill the target share
set aspect $::env(ASPECT)
set side [expr {sqrt($scan_area / $target / $aspect)}]
while 1 {
  set rows [expr {2 * int(ceil($side * $aspect / $row_height / 2))}]
  set height [expr {$rows * $row_height}]
  set width [expr {int(ceil($side / ($site_width * 8))) * $site_width * 8}]
  set taps [expr {$rows * (2 + int(floor($width / (2 * $tap_pitch))))}]
  set used [expr {($scan_area + $taps * $tap_area) / ($width * $height)}]
  if {$used <= $target} break
  set side [expr {$side + $site_width}]
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(OUTLINE) w]
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
close $out

puts [format "outline: %d cells, %.1f um2 synthesized, %.1f um2 with scan flops, about %d taps" $cells $area $scan_area $taps]
puts [format "outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f%% used" \
  $width $height $rows $die_width $die_height [expr {100 * $used}]]
