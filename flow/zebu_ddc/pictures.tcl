set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/ddc_tile.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# cells and macros without wires
set bare {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend bare -display_option [list $control false]
}
save_image -resolution 0.2 {*}$bare $::env(PLACED)

# wire density estimated from the pins alone, which shows the macros as full
save_image -resolution 0.2 {*}$bare -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(ESTIMATE)
