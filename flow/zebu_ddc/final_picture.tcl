set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/ddc_tile.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# routed top: signal and clock wires over the macros, supplies left out
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
