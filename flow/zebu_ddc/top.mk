ifndef LAYOUT
include tools/flow.mk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
endif
include tools/top.mk

TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_SDC = constraints/zebu_ddc.sdc
TOP_BUILD = build/zebu_ddc
TOP_NETLIST = $(TOP_BUILD)/synth/zebu_ddc.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/zebu_ddc/base
TOP_CONFIG = flow/zebu_ddc/config.mk
TOP_UTILIZATION = 0.52
TOP_MARGIN_UM = 1.08
TILE_VIEWS ?= build/ddc_tile/views
TILE_UTILIZATION ?= 0.58
TILE_DEF ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.def

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(THREADS) \
  TILE_VIEWS=$(TILE_VIEWS) $(FLOW_TOOLS) $(TOP_TOOL_HOOKS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SCRIPTS = flow/zebu_ddc/channels.tcl flow/zebu_ddc/geometry.tcl flow/zebu_ddc/pins.tcl \
  flow/zebu_ddc/macros.tcl flow/zebu_ddc/pdn.tcl flow/zebu_ddc/columns.tcl flow/zebu_ddc/parasitics.tcl \
  flow/zebu_ddc/post_cts.tcl flow/zebu_ddc/fastroute.tcl flow/zebu_ddc/scan_swap.tcl \
  flow/zebu_ddc/scan_stitch.tcl flow/zebu_ddc/ready_gates.tcl flow/zebu_ddc/post_global_place.tcl \
  flow/zebu_ddc/place_repair.tcl flow/zebu_ddc/pass_repeaters.tcl flow/zebu_ddc/route_keep.tcl

.PHONY: top-synth top-floorplan top-place top-grt top-route top-final top-final-picture top-pictures top-cuts top-floorplan-check

top-synth: $(TOP_NETLIST) $(TOP_BUILD)/outline.mk

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/zebu_ddc_placed_timing.txt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.gds

top-pictures: $(TOP_BUILD)/zebu_ddc_placed.png $(TOP_BUILD)/zebu_ddc_rudy.png

top-final-picture: $(TOP_BUILD)/zebu_ddc_final.png

$(TOP_BUILD)/zebu_ddc_final.png: $(TOP_RESULTS)/6_final.def flow/zebu_ddc/final_picture.tcl
	DEF=$< TILE_VIEWS=$(TILE_VIEWS) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call viewer_script,flow/zebu_ddc/final_picture.tcl,$(TOP_BUILD)/final_picture.log)

# nets across each north-south cut of the placement, against the tracks there
top-cuts: $(TOP_RESULTS)/3_place.odb flow/zebu_ddc/cuts.tcl
	ODB=$< $(call layout_script,flow/zebu_ddc/cuts.tcl,$(TOP_BUILD)/cuts.log)
	grep "^cut" $(TOP_BUILD)/cuts.log

top-floorplan-check: $(TOP_BUILD)/zebu_ddc_placed.def
	python3 checks/floorplan.py --level top --def $< --config $(TOP_CONFIG) --tile-def $(TILE_DEF) \
	  --var TILE_VIEWS=$(TILE_VIEWS) --var PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  > $(TOP_BUILD)/floorplan_check.txt; s=$$?; cat $(TOP_BUILD)/floorplan_check.txt; exit $$s

# synthesis with the tiles as black boxes
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TILE_VIEWS)/ddc_tile_slow.lib
	mkdir -p $(TOP_BUILD)/synth
	$(call synthesize_top,$(TOP_SDC),$@,$(TOP_BUILD)/synth,$(TILE_VIEWS)/ddc_tile_slow.lib,$(TOP_RTL))

$(TOP_BUILD)/outline.mk: $(TOP_NETLIST) $(TILE_VIEWS)/ddc_tile.lef flow/zebu_ddc/outline.tcl flow/zebu_ddc/channels.tcl
	NETLIST=$(TOP_NETLIST) TILE_VIEWS=$(TILE_VIEWS) UTILIZATION=$(TOP_UTILIZATION) \
	TILE_UTILIZATION=$(TILE_UTILIZATION) CORE_MARGIN_UM=$(TOP_MARGIN_UM) OUTLINE=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/zebu_ddc/outline.tcl,$(TOP_BUILD)/outline.log)
	grep outline: $(TOP_BUILD)/outline.log

# The stock flow takes the netlist as it stands. Its database of the netlist is
# removed with each new copy, since the copies count as old to the stock flow.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

# floorplan, pins, macros, power grid, pass-through columns
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
    $(TOP_BUILD)/outline.mk $(TOP_CONFIG) $(TOP_SCRIPTS) $(TILE_VIEWS)/ddc_tile_fast.lib
	$(TOP_FLOW) clean_floorplan
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG)
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) place

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) flow/zebu_ddc/global_route.tcl $(TOP_TOOL_HOOK_FILES)
	$(TOP_FLOW) clean_cts clean_route
	$(TOP_FLOW) grt

# detailed route and filler cells
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG)
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_slew_nets.odb \
	  $(TOP_RESULTS)/5_5_swaps.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ECO on the routed layout: slew nets, threshold-voltage swaps, hold buffers
# Hold is aimed 7 ps past the constraints, since sign-off's per-corner sessions
# and flat timing read the pass-through's inputs up to that much worse
# (records R09 and R10).
ECO_HOLD_MARGIN = 7
ECO_SETTINGS = SIGNOFF_MODE=func TOP_SDC=$(TOP_SDC) TILE_VIEWS=$(TILE_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(TOP_RESULTS)/5_4_slew_nets.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/zebu_ddc/route_slew.tcl $(TOP_SDC)
	mkdir -p $(TOP_BUILD)/eco
	$(ECO_SETTINGS) ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(TOP_BUILD)/eco/slew_nets.spef \
	ECO_DRC=$(TOP_BUILD)/eco/slew_nets_drc.rpt FASTROUTE_TCL=flow/zebu_ddc/fastroute.tcl \
	$(call layout_script,flow/zebu_ddc/route_slew.tcl,$(TOP_BUILD)/eco/route_slew.log)
	grep "^slew nets:" $(TOP_BUILD)/eco/route_slew.log

$(TOP_RESULTS)/5_5_swaps.odb: $(TOP_RESULTS)/5_4_slew_nets.odb flow/zebu_ddc/route_eco.tcl $(TOP_SDC)
	$(ECO_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT=$< ECO_OUTPUT=$@ \
	ECO_SPEF=$(TOP_BUILD)/eco/routed.spef \
	$(call layout_script,flow/zebu_ddc/route_eco.tcl,$(TOP_BUILD)/eco/route_eco.log)
	grep "^eco:" $(TOP_BUILD)/eco/route_eco.log

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_5_swaps.odb flow/zebu_ddc/route_hold.tcl $(TOP_SDC)
	$(ECO_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT=$< ECO_OUTPUT=$@ \
	ECO_SPEF=$(TOP_BUILD)/eco/hold_buffers.spef ECO_DRC=$(TOP_BUILD)/eco/hold_buffers_drc.rpt \
	FASTROUTE_TCL=flow/zebu_ddc/fastroute.tcl \
	$(call layout_script,flow/zebu_ddc/route_hold.tcl,$(TOP_BUILD)/eco/route_hold.log)
	grep "^hold buffers:" $(TOP_BUILD)/eco/route_hold.log

# Extraction, final report and GDS with the tiles' layout merged. Where the
# router left violations, the report's extraction refuses the layout; the GDS
# is then merged from the final DEF all the same, so that sign-off judges it.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TILE_DEF:.def=.gds)
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) finish || { echo "final report failed; GDS merged from the final DEF without it"; $(TOP_FLOW) do-gds; }

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.gds

$(TOP_BUILD)/zebu_ddc_placed_timing.txt: $(TOP_RESULTS)/3_place.odb flow/zebu_ddc/placed_timing.tcl
	SIGNOFF_MODE=func ODB=$< SDC=$(TOP_SDC) REPORT=$@ PARASITICS=-placement TILE_VIEWS=$(TILE_VIEWS) \
	FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/zebu_ddc/placed_timing.tcl,$(TOP_BUILD)/placed_timing.log)
	head -20 $@

$(TOP_BUILD)/zebu_ddc_placed.def: $(TOP_RESULTS)/3_place.odb flow/common/write_def.tcl
	ODB=$< DEF=$@ $(call layout_script,flow/common/write_def.tcl,$(TOP_BUILD)/write_def_placed.log)

# pictures from DEF, since the open viewer does not read the router's database
$(TOP_BUILD)/zebu_ddc_grt.def: $(TOP_RESULTS)/5_1_grt.odb flow/common/write_def.tcl
	ODB=$< DEF=$@ $(call layout_script,flow/common/write_def.tcl,$(TOP_BUILD)/write_def.log)

$(TOP_BUILD)/zebu_ddc_placed.png $(TOP_BUILD)/zebu_ddc_rudy.png &: $(TOP_BUILD)/zebu_ddc_grt.def flow/zebu_ddc/pictures.tcl
	DEF=$< TILE_VIEWS=$(TILE_VIEWS) PLACED=$(TOP_BUILD)/zebu_ddc_placed.png ESTIMATE=$(TOP_BUILD)/zebu_ddc_rudy.png \
	FLOW_HOME=$(FLOW_HOME) $(call viewer_script,flow/zebu_ddc/pictures.tcl,$(TOP_BUILD)/pictures.log)
