# channels between macros and strips along the core's edges, in microns
set tile_gap 4.0
# the gaps after tile columns 1 and 4 hold the pass-through stages
set pass_gap 8.0
set tile_sram_gap 4.0
# each SRAM faces a channel of its own with its pin edge: 267 signal pins
# against about 480 vertical M3 and M5 tracks
set sram_channel 10.0
# the spine where an SRAM row faces the other tile row, as wide as the
# outline goal allows
set spine_least 26.5
set edge_strip 4.0
set west_share [expr {2.0 / 3.0}]
set west_strip_least 16.0
set east_strip_least 8.0
