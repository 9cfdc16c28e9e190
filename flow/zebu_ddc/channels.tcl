# channels between macros and strips along the core's edges, in microns
set tile_gap 4.0
# the gaps after tile columns 1 and 4 hold the pass-through stages
set pass_gap 8.0
set tile_sram_gap 4.0
set sram_face_gap 11.5
set sram_back_gap 4.0
set sram_row_gap 10.0
set edge_strip 4.0
set west_share [expr {2.0 / 3.0}]
set west_strip_least 16.0
set east_strip_least 8.0
