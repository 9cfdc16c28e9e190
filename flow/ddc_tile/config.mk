export DESIGN_NAME = ddc_tile
export DESIGN_NICKNAME = ddc_tile
export PLATFORM = asap7

export VERILOG_FILES = rtl/ddc_clock_gate.sv rtl/lane.sv rtl/tile_out.sv rtl/ddc_tile.sv
export SDC_FILE = constraints/ddc_tile.sdc
TILE_BUILD ?= build/ddc_tile
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/ddc_tile.v

# libraries: registers and clock buffers in RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
include $(TILE_BUILD)/outline.mk
export FOOTPRINT_TCL = flow/ddc_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/ddc_tile/scan_swap.tcl
export PDN_TCL = flow/ddc_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = flow/ddc_tile/slices.tcl
export POST_GLOBAL_PLACE_TCL = flow/ddc_tile/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/ddc_tile/slice_lock.tcl
export POST_DETAIL_PLACE_TCL = flow/ddc_tile/slice_check.tcl

# clock tree
# The port budgets count from the built tree, so the tree step leaves repair to its hook,
# which reads the constraints again first.
export LAYER_PARASITICS_FILE = flow/ddc_tile/rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/ddc_tile/cts_repair.tcl
export TILE_TIMING_SDC = constraints/ddc_tile.sdc

# hold margin in ps: the fast corner's correlation with sign-off, and the 4 to 6 ps
# that hold inside a block loses at the top
export HOLD_SLACK_MARGIN = 15

# setup margin in ps for the hold cells that global-route repair adds and for extraction
export SETUP_SLACK_MARGIN = 10
