include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

TILE_RTL = rtl/ddc_clock_gate.sv rtl/lane.sv rtl/tile_out.sv rtl/ddc_tile.sv
TILE_SDC = constraints/ddc_tile.sdc
TILE_BUILD = build/ddc_tile
TILE_NETLIST = $(TILE_BUILD)/synth/ddc_tile.v
TILE_RESULTS = $(TILE_BUILD)/results/asap7/ddc_tile/base
TILE_LOGS = $(TILE_BUILD)/logs/asap7/ddc_tile/base
TILE_CONFIG = flow/ddc_tile/config.mk
TILE_VIEWS = $(TILE_BUILD)/views
TILE_UTILIZATION = 0.58
TILE_MARGIN_UM = 1.08
# taller than wide, so that the top reaches its flat utilization at about 3:1
# (specification, section "Floorplan")
TILE_ASPECT = 1.32

# cells without a scan twin, on the command line because the platform sets the list
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL* DFFASR* DHL* DLL*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" $(FLOW_TOOLS) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-place-equiv tile-cts tile-route tile-final tile-views

tile-synth: $(TILE_NETLIST) $(TILE_BUILD)/outline.mk

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-place: $(TILE_BUILD)/ddc_tile_placed.def $(TILE_BUILD)/ddc_tile_placed.png $(TILE_BUILD)/ddc_tile_placed_timing.txt

tile-place-equiv: $(TILE_BUILD)/equiv_place/passed

tile-cts: $(TILE_BUILD)/ddc_tile_cts_timing.txt

tile-route: $(TILE_RESULTS)/5_route.odb

tile-final: $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/ddc_tile_final.png \
  $(TILE_BUILD)/ddc_tile_final_func_timing.txt $(TILE_BUILD)/ddc_tile_final_shift_timing.txt

tile-views: $(TILE_VIEWS)/ddc_tile.lef $(TILE_VIEWS)/ddc_tile_slow.lib $(TILE_VIEWS)/ddc_tile_fast.lib $(TILE_VIEWS)/ddc_tile_typical.lib

# synthesis
$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(TILE_BUILD)/synth
	$(call synthesize,ddc_tile,$(TILE_SDC),$@,$(TILE_BUILD)/synth,R L SL,$(TILE_RTL))

$(TILE_BUILD)/outline.mk: $(TILE_NETLIST) flow/ddc_tile/outline.tcl
	NETLIST=$(TILE_NETLIST) DESIGN_NAME=ddc_tile UTILIZATION=$(TILE_UTILIZATION) ASPECT=$(TILE_ASPECT) \
	CORE_MARGIN_UM=$(TILE_MARGIN_UM) OUTLINE=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/ddc_tile/outline.tcl,$(TILE_BUILD)/outline.log)
	grep outline: $(TILE_BUILD)/outline.log

# The stock flow takes the netlist as it stands. Its database of the netlist is
# removed with each new copy, since the copies count as old to the stock flow.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(TILE_RESULTS)
	cp $< $@
	rm -f $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	cp $< $@
	rm -f $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc

# floorplan, pins, scan flops, taps, power grid
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc \
    $(TILE_BUILD)/outline.mk $(TILE_CONFIG) flow/ddc_tile/pins.tcl flow/ddc_tile/scan_swap.tcl flow/ddc_tile/pdn.tcl
	$(TILE_FLOW) clean_floorplan
	$(TILE_FLOW) floorplan

# placement with the lane slices and scan chains
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb \
    flow/ddc_tile/slices.tcl flow/ddc_tile/scan_stitch.tcl flow/ddc_tile/slice_lock.tcl flow/ddc_tile/slice_check.tcl \
    $(TILE_CONFIG)
	$(TILE_FLOW) clean_place
	$(TILE_FLOW) place

$(TILE_BUILD)/ddc_tile_placed.def: $(TILE_RESULTS)/3_place.odb flow/common/write_def.tcl
	ODB=$< DEF=$@ $(call layout_script,flow/common/write_def.tcl,$(TILE_BUILD)/write_def.log)

$(TILE_BUILD)/ddc_tile_placed.png: $(TILE_BUILD)/ddc_tile_placed.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ FLOW_HOME=$(FLOW_HOME) $(call viewer_script,flow/common/picture.tcl,$(TILE_BUILD)/picture.log)

$(TILE_BUILD)/ddc_tile_placed_timing.txt: $(TILE_RESULTS)/3_place.odb flow/common/placed_timing.tcl
	SIGNOFF_MODE=func ODB=$< SDC=$(TILE_SDC) REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/common/placed_timing.tcl,$(TILE_BUILD)/placed_timing.log)
	head -20 $@

# placed netlist against the RTL
$(TILE_BUILD)/ddc_tile_placed_functional.v: $(TILE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	ODB=$< NETLIST=$@ $(call layout_script,flow/common/write_netlist.tcl,$(TILE_BUILD)/write_netlist.log)

$(TILE_BUILD)/equiv_place/passed: $(TILE_BUILD)/ddc_tile_placed_functional.v $(TILE_RTL) tools/equiv.sh
	$(call equivalence,ddc_tile,$<,$(TILE_BUILD)/synth/stages,$(realpath $(TILE_BUILD))/equiv_place,$(TILE_RTL))
	touch $@

# clock tree, then repair against the port budgets that the tree sets
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) \
    flow/ddc_tile/cts_repair.tcl flow/ddc_tile/rc.tcl $(TILE_CONFIG)
	$(TILE_FLOW) clean_cts
	$(TILE_FLOW) cts

$(TILE_BUILD)/ddc_tile_cts_timing.txt: $(TILE_RESULTS)/4_cts.odb flow/common/stage_timing.tcl
	ODB=$< SDC=$(TILE_SDC) RC_TCL=flow/ddc_tile/rc.tcl REPORT=$@ \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call layout_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/cts_timing.log)
	head -5 $@

# global route with repair, detailed route, filler cells
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG)
	$(TILE_FLOW) clean_route
	$(TILE_FLOW) route

# extraction, final report and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_CONFIG)
	$(TILE_FLOW) clean_finish
	$(TILE_FLOW) finish

$(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.gds

$(TILE_BUILD)/ddc_tile_final_%_timing.txt: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) flow/common/stage_timing.tcl
	SIGNOFF_MODE=$* ODB=$< SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_SDC) RC_TCL=flow/ddc_tile/rc.tcl REPORT=$@ \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call layout_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/final_$*_timing.log)
	head -5 $@

$(TILE_BUILD)/ddc_tile_final.png: $(TILE_RESULTS)/6_final.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ FLOW_HOME=$(FLOW_HOME) $(call viewer_script,flow/common/picture.tcl,$(TILE_BUILD)/final_picture.log)

# views for the top, one corner a session, from constraints without the input drivers
# and output loads, which the parent gives; a driver's delay would otherwise count
# into every arc of the view
view_constraints = grep -v -e '^set_driving_cell' -e '^set_load' $(1) > $(2)

$(TILE_VIEWS)/ddc_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	$(call view_constraints,$<,$@)

$(TILE_VIEWS)/ddc_tile_slow.lib $(TILE_VIEWS)/ddc_tile.lef &: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
    $(TILE_VIEWS)/ddc_tile_views.sdc flow/common/views.tcl
	CORNER=slow ODB=$< SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_VIEWS)/ddc_tile_views.sdc \
	LIB=$(TILE_VIEWS)/ddc_tile_slow.lib LEF=$(TILE_VIEWS)/ddc_tile.lef FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/common/views.tcl,$(TILE_VIEWS)/views_slow.log)

$(TILE_VIEWS)/ddc_tile_typical.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
    $(TILE_VIEWS)/ddc_tile_views.sdc flow/common/views.tcl
	CORNER=typical ODB=$< SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_VIEWS)/ddc_tile_views.sdc \
	LIB=$@ FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/views.tcl,$(TILE_VIEWS)/views_typical.log)

$(TILE_VIEWS)/ddc_tile_fast.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
    $(TILE_VIEWS)/ddc_tile_views.sdc flow/common/views.tcl
	CORNER=fast ODB=$< SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE_VIEWS)/ddc_tile_views.sdc \
	LIB=$@ FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/views.tcl,$(TILE_VIEWS)/views_fast.log)

# floorplan and scan targets that sign-off does not measure
.PHONY: tile-floorplan-check
tile-floorplan-check: $(TILE_BUILD)/ddc_tile_placed.def
	python3 checks/floorplan.py --level tile --def $< --config $(TILE_CONFIG) > $(TILE_BUILD)/floorplan_check.txt; s=$$?; cat $(TILE_BUILD)/floorplan_check.txt; exit $$s

# placed database checks: legal placement and macros, supplies, constrained endpoints
.PHONY: tile-place-checks tile-place-checks-bad
tile-place-checks: $(TILE_RESULTS)/3_place.odb flow/common/place_checks.tcl $(TILE_SDC)
	SIGNOFF_MODE=func ODB=$< SDC=$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/common/place_checks.tcl,$(TILE_BUILD)/place_checks.log)
	tail -1 $(TILE_BUILD)/place_checks.log

# the same checks, seen to fail on damaged copies
tile-place-checks-bad: $(TILE_RESULTS)/3_place.odb flow/common/place_checks.tcl flow/common/place_corrupt.tcl
	mkdir -p $(TILE_BUILD)/place_bad
	grep -v '^create_clock' $(TILE_SDC) > $(TILE_BUILD)/place_bad/no_clock.sdc
	for kind in supply placement; do \
	  KIND=$$kind ODB=$< BAD_ODB=$(TILE_BUILD)/place_bad/$$kind.odb \
	  $(call layout_script,flow/common/place_corrupt.tcl,$(TILE_BUILD)/place_bad/$$kind.corrupt.log); \
	  if SIGNOFF_MODE=func ODB=$(TILE_BUILD)/place_bad/$$kind.odb SDC=$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) -exit -no_init -threads $(THREADS) flow/common/place_checks.tcl > $(TILE_BUILD)/place_bad/$$kind.log 2>&1; \
	  then echo "place checks missed $$kind"; exit 1; fi; \
	  grep FAIL $(TILE_BUILD)/place_bad/$$kind.log | head -2; \
	done
	if SIGNOFF_MODE=func ODB=$< SDC=$(TILE_BUILD)/place_bad/no_clock.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) flow/common/place_checks.tcl > $(TILE_BUILD)/place_bad/endpoint.log 2>&1; \
	then echo "place checks missed an unconstrained endpoint"; exit 1; fi
	grep FAIL $(TILE_BUILD)/place_bad/endpoint.log | head -2
	@echo "place checks: every damaged copy was caught"

# continuous integration: model, functional sign-off of both levels, tile flow through placement
# with its own checks and equivalence, early sign-off of both levels
.PHONY: ci ci-model ci-function ci-tile ci-top
ci: ci-model ci-function ci-tile ci-top
	@echo "ci: every step passed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests
	python3 tests/cases/gen_cases.py > build/gen_cases.log
	git diff --exit-code --stat -- tests/cases

ci-function: rtl-strict rtl-strict-bad reset-x reset-x-bad
	signoff run signoff/ddc_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function
	signoff run signoff/zebu_ddc.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

ci-tile: tile-place tile-place-checks tile-place-checks-bad tile-place-equiv tile-floorplan-check
	signoff run signoff/ddc_tile.toml --early $(TILE_BUILD)/ddc_tile_placed.def --out build/ci/tile_early

# the top needs the routed tile's views, then runs through placement; the routed
# tile also serves the scan shift and bit-slice checks
ci-top: tile-views top-place top-floorplan-check scan-shift-tile scan-shift-tile-bad slice-figure-tile slice-figure-bad \
  hold-buffers-bad
	TILE_DEF=$(TILE_RESULTS)/6_final.def TOP_DEF=build/zebu_ddc/zebu_ddc_placed.def TILE_VIEWS=$(TILE_VIEWS) checks/floorplan_bad.sh
	signoff run signoff/zebu_ddc.toml --early build/zebu_ddc/zebu_ddc_placed.def --out build/ci/top_early

include flow/zebu_ddc/top.mk
include checks/scan_shift.mk
include checks/flat_timing.mk
include flow/handoff.mk

# The RTL read once by a reader that follows IEEE 1800 strictly (no compatibility
# option), so that a name used before its declaration fails here; the SRAM and
# the clock gate cell come in as black boxes from their Liberty views.
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: rtl-strict rtl-strict-bad
rtl-strict:
	mkdir -p build/rtl_strict
	yosys -q -l build/rtl_strict/read.log -p "read_liberty -lib $(ASAP7_LIB)/fakeram_256x128.lib; \
	  read_liberty -lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang $(DESIGN_RTL) --top zebu_ddc; hierarchy -check -top zebu_ddc"
	@echo "rtl-strict: every RTL file read"

# the same read must fail on a copy that uses a name before its declaration
rtl-strict-bad:
	mkdir -p build/rtl_strict_bad
	sed '/^endmodule/i\  assign early_use = late_name;\n  logic early_use;\n  logic late_name;' rtl/range_merge.sv \
	  > build/rtl_strict_bad/range_merge.sv
	if $(MAKE) --no-print-directory rtl-strict DESIGN_RTL="$(subst rtl/range_merge.sv,build/rtl_strict_bad/range_merge.sv,$(DESIGN_RTL))" \
	  > build/rtl_strict_bad/make.log 2>&1; then echo "strict read missed a use before declaration"; exit 1; fi
	grep -q "used before its declaration" build/rtl_strict/read.log
	@echo "rtl-strict: the damaged copy was caught"

# four-state simulation: no control output unknown after reset, and the same
# run seen to fail on a copy whose APB ready register has lost its reset
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: reset-x reset-x-bad
reset-x:
	tools/reset_x.sh build/reset_x $(DESIGN_RTL) tb/reset_x_tb.sv

reset-x-bad:
	mkdir -p build/reset_x_bad
	grep -v "      ready_q <= 1'b0;" rtl/apb_regs.sv > build/reset_x_bad/apb_regs.sv
	if tools/reset_x.sh build/reset_x_bad $(subst rtl/apb_regs.sv,build/reset_x_bad/apb_regs.sv,$(DESIGN_RTL)) tb/reset_x_tb.sv; \
	then echo "reset check missed an unknown ready"; exit 1; fi
	@echo "reset check: the damaged copy was caught"

# Sign-off: both levels to GDS, the sign-off command on each level, whole, and the
# project's own checks. Every step runs, and the target fails if any step failed.
OWN_CHECKS = scan-shift-tile scan-shift-top flat-timing slice-figure-tile slice-figure-top reset-x \
  tile-final-check top-final-check hold-buffers-tile hold-buffers-top

.PHONY: signoff tile-final-check top-final-check
signoff: tile-views top-final
	status=0; \
	signoff run signoff/ddc_tile.toml || status=1; \
	signoff run signoff/zebu_ddc.toml || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

# hold buffers in the final layouts, at most half of release 1.0's (1,528 and 5,336)
HOLD_BUFFER_LIMITS = tile=764 top=2668
.PHONY: hold-buffers-tile hold-buffers-top hold-buffers-bad
hold-buffers-tile hold-buffers-top: hold-buffers-%: checks/hold_buffers.tcl
	ODB=$(if $(filter tile,$*),$(TILE_RESULTS),$(TOP_RESULTS))/6_final.odb LEVEL=$* REPORT=build/hold_buffers_$*.txt \
	LIMIT=$(patsubst $*=%,%,$(filter $*=%,$(HOLD_BUFFER_LIMITS))) \
	$(call layout_script,checks/hold_buffers.tcl,build/hold_buffers_$*.log)
	grep -E '^(total|hold buffers)' build/hold_buffers_$*.txt

# the count must fail over a limit of one buffer, and on a layout without hold buffers
hold-buffers-bad: checks/hold_buffers.tcl
	if ODB=$(TILE_RESULTS)/6_final.odb LEVEL=tile REPORT=build/hold_buffers_bad.txt LIMIT=1 \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) checks/hold_buffers.tcl > build/hold_buffers_bad.log 2>&1; \
	then echo "hold buffer count passed over a limit of one"; exit 1; fi
	grep -q "^FAIL .* over the limit of 1" build/hold_buffers_bad.txt
	if ODB=$(TILE_RESULTS)/3_place.odb LEVEL=tile REPORT=build/hold_buffers_bad.txt \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) checks/hold_buffers.tcl > build/hold_buffers_bad.log 2>&1; \
	then echo "hold buffer count passed on a layout without hold buffers"; exit 1; fi
	grep -q "^FAIL no hold buffer" build/hold_buffers_bad.txt
	@echo "hold buffer count: both damaged inputs were caught"

# floorplan, SLVT and scan targets on the final layouts
tile-final-check: $(TILE_RESULTS)/6_final.def
	python3 checks/floorplan.py --level tile --def $< --config $(TILE_CONFIG) > $(TILE_BUILD)/final_check.txt; \
	s=$$?; cat $(TILE_BUILD)/final_check.txt; exit $$s

top-final-check: $(TOP_RESULTS)/6_final.def
	python3 checks/floorplan.py --level top --def $< --config $(TOP_CONFIG) --tile-def $(TILE_RESULTS)/6_final.def \
	  --var TILE_VIEWS=$(TILE_VIEWS) --var PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 > $(TOP_BUILD)/final_check.txt; \
	s=$$?; cat $(TOP_BUILD)/final_check.txt; exit $$s
