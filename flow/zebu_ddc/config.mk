export DESIGN_NAME = zebu_ddc
export DESIGN_NICKNAME = zebu_ddc
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/zebu_ddc.sdc

# libraries; the SRAMs have a typical view only, which serves both corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
TILE_VIEWS ?= build/ddc_tile/views
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ddc_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ddc_tile_slow.lib $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ddc_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ddc_tile_fast.lib $(SRAM_LIB)

# floorplan
include build/zebu_ddc/outline.mk
export FOOTPRINT_TCL = flow/zebu_ddc/pins.tcl
export POST_FLOORPLAN_TCL = flow/zebu_ddc/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/zebu_ddc/macros.tcl
# rows reach into the 4 um gaps between tiles, which then hold repeaters for
# the buses that cross the tile rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/zebu_ddc/pdn.tcl
export POST_PDN_TCL = flow/zebu_ddc/columns.tcl

# placement
export LAYER_PARASITICS_FILE = flow/zebu_ddc/parasitics.tcl
export PLACE_DENSITY = 0.55
# Global placement goes by wire length and routing demand alone. Its timing
# passes grow the cells by about 60% with a trial repair, mostly buffers on
# the pass-through bus that the flow replaces by planned repeaters, and they
# moved the whole placement between netlists a few cells apart (record R17).
# The paths they served stand in scripted sites or are repaired after it.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/zebu_ddc/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/zebu_ddc/place_repair.tcl

# clock tree
# The tree's skew is bounded, since the tree builder would else spend it on
# data paths, and the port budgets count from the mean arrival. The slew aim
# of 45 ps at SS keeps the clock pins under the 60 ps limit at TT. The tree
# is built of the faster flavour's buffers: the top's registers are clocked
# with the tiles' registers, 202 ps below the tile pins, so the whole delay
# from clk to the farthest tile pin is in the mean arrival, and the 5% OCV
# derates on that delay count against every port budget and hold at a port.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 45 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/zebu_ddc/post_cts.tcl
export TOP_SDC = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/zebu_ddc/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/zebu_ddc/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 80 -congestion_report_iter_step 5 -allow_congestion -verbose
# repair on the global routes: the placement's estimate of the long buses along
# the spine and across the tile rows is far from their routes
export SKIP_INCREMENTAL_REPAIR = 0

export POST_DETAIL_ROUTE_TCL = flow/zebu_ddc/route_keep.tcl

# GDS: the tile's own layout goes in; the SRAM model has no layout
TILE_GDS ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
