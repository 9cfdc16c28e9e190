ifndef LAYOUT
include tools/flow.mk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
endif

FLAT_BUILD = build/flat_timing
FLAT_SDC = constraints/zebu_ddc.sdc
FLAT_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TOP_FINAL_V ?= build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.v
TOP_FINAL_SPEF ?= build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.spef
TILE_FINAL_V ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.v
TILE_FINAL_SPEF ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.spef

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) TOP_DESIGN=zebu_ddc TILE_DESIGN=ddc_tile CLOCKS="clk apb_pclk" TILE_CLOCKS=clk \
  MACRO_LIBS=$(FLAT_SRAM_LIB) SDC=$(FLAT_SDC) TOP_NETLIST=$(TOP_FINAL_V) TOP_SPEF=$(TOP_FINAL_SPEF) \
  TILE_NETLIST=$(TILE_FINAL_V) TILE_SPEF=$(TILE_FINAL_SPEF)

# flat timing of the top with its tiles, one corner a session
FLAT_RUNS = func-slow func-typical func-fast shift-slow shift-typical shift-fast
FLAT_TARGETS = $(addprefix flat-timing-,$(FLAT_RUNS))
.PHONY: flat-timing flat-timing-bad $(FLAT_TARGETS)

flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-timing-%: flow/common/flat_timing.tcl $(FLAT_SDC)
	mkdir -p $(FLAT_BUILD)
	$(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	REPORT=$(FLAT_BUILD)/flat_timing_$(subst -,_,$*).txt \
	$(call layout_script,flow/common/flat_timing.tcl,$(FLAT_BUILD)/flat_timing_$(subst -,_,$*).log)
	grep -E '^(clock [^ ]+ all:|setup|hold|flat timing)' $(FLAT_BUILD)/flat_timing_$(subst -,_,$*).txt

# $(call flat_timing_bad,NAME,REASON,SETTINGS): the run on damaged inputs must fail, and for that reason
flat_timing_bad = \
	if $(FLAT_ENV) $(3) REPORT=$(FLAT_BUILD)/bad/$(1).txt \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) flow/common/flat_timing.tcl > $(FLAT_BUILD)/bad/$(1).log 2>&1; \
	then echo "flat timing missed the damage ($(1))"; exit 1; fi; \
	grep -m 1 "^FAIL $(2)" $(FLAT_BUILD)/bad/$(1).txt || \
	  { echo "flat timing failed for another reason than $(1):"; grep "^FAIL" $(FLAT_BUILD)/bad/$(1).txt; exit 1; }

# the same check on a missing tile SPEF, a tile SPEF without every tenth net,
# a core clock without its port, a shift clock of 500 ps, and a tile netlist
# whose clock port is cut from its tree
flat-timing-bad: flow/common/flat_timing.tcl $(FLAT_SDC)
	mkdir -p $(FLAT_BUILD)/bad
	awk '/^\*D_NET/ {nets++; skip = nets % 10 == 0} !skip; /^\*END/ {skip = 0}' $(TILE_FINAL_SPEF) > $(FLAT_BUILD)/bad/tile_cut.spef
	sed 's/(clk)/(clk_cut)/' $(TILE_FINAL_V) > $(FLAT_BUILD)/bad/tile_no_clock.v
	sed 's/-period $$core_period \[get_ports clk\]/-period $$core_period/' $(FLAT_SDC) > $(FLAT_BUILD)/bad/virtual_clock.sdc
	sed 's/set core_period 10000/set core_period 500/' $(FLAT_SDC) > $(FLAT_BUILD)/bad/short_period.sdc
	cmp -s $(FLAT_SDC) $(FLAT_BUILD)/bad/virtual_clock.sdc && { echo "the core clock was not taken off its port"; exit 1; } || true
	cmp -s $(FLAT_SDC) $(FLAT_BUILD)/bad/short_period.sdc && { echo "the shift period was not shortened"; exit 1; } || true
	cmp -s $(TILE_FINAL_V) $(FLAT_BUILD)/bad/tile_no_clock.v && { echo "the tile clock was not cut"; exit 1; } || true
	$(call flat_timing_bad,missing,missing file: $(FLAT_BUILD)/bad/no_such.spef,\
	  SIGNOFF_MODE=func CORNER=slow TILE_SPEF=$(FLAT_BUILD)/bad/no_such.spef)
	$(call flat_timing_bad,unannotated,unannotated: [0-9]* tile drivers,\
	  SIGNOFF_MODE=func CORNER=slow TILE_SPEF=$(FLAT_BUILD)/bad/tile_cut.spef)
	$(call flat_timing_bad,clock,clock,SIGNOFF_MODE=func CORNER=slow SDC=$(FLAT_BUILD)/bad/virtual_clock.sdc)
	$(call flat_timing_bad,setup,setup,SIGNOFF_MODE=shift CORNER=slow SDC=$(FLAT_BUILD)/bad/short_period.sdc)
	$(call flat_timing_bad,tile_clock,clock clk u_tile_n0: registers 0,\
	  SIGNOFF_MODE=func CORNER=typical TILE_NETLIST=$(FLAT_BUILD)/bad/tile_no_clock.v)
	@echo "flat timing: every damaged input was caught"

# lane and pass-through registers against their scripted sites after routing
SLICE_BUILD = build/flat_timing/slices
TILE_FINAL_ODB ?= build/ddc_tile/results/asap7/ddc_tile/base/6_final.odb
TILE_SITES ?= build/ddc_tile/results/asap7/ddc_tile/base/slice_sites.tsv
TOP_FINAL_ODB ?= build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.odb
TOP_SITES ?= build/zebu_ddc/results/asap7/zebu_ddc/base/slice_sites.tsv
# five ASAP7 rows of 0.27 um
SLICE_SHIFT_UM = 1.35

.PHONY: slice-figure-tile slice-figure-top slice-figure-bad

slice-figure-tile slice-figure-top: slice-figure-%: flow/common/slice_figure.tcl
	mkdir -p $(SLICE_BUILD)
	ODB=$(if $(filter tile,$*),$(TILE_FINAL_ODB),$(TOP_FINAL_ODB)) SITES=$(if $(filter tile,$*),$(TILE_SITES),$(TOP_SITES)) \
	$(call layout_script,flow/common/slice_figure.tcl,$(SLICE_BUILD)/$*.log)
	grep -E '^(stage|slice figure)' $(SLICE_BUILD)/$*.log

# $(call slice_figure_bad,NAME,REASON,SITES): the figure must fail on the sites given, and for that reason
slice_figure_bad = \
	if ODB=$(TILE_FINAL_ODB) SITES=$(3) $(LAYOUT) -exit -no_init -threads $(THREADS) flow/common/slice_figure.tcl \
	  > $(SLICE_BUILD)/bad/$(1).log 2>&1; \
	then echo "slice figure missed the damage ($(1))"; exit 1; fi; \
	grep -m 1 "^FAIL.*$(2)" $(SLICE_BUILD)/bad/$(1).log || \
	  { echo "slice figure failed for another reason than $(1):"; grep "^FAIL" $(SLICE_BUILD)/bad/$(1).log; exit 1; }

# the tile's figure on its sites moved five rows north, with one register renamed,
# with the header alone, and with no sites file
slice-figure-bad: flow/common/slice_figure.tcl
	mkdir -p $(SLICE_BUILD)/bad
	awk -F '\t' -v OFS='\t' 'NR > 1 {$$5 = sprintf("%.3f", $$5 + $(SLICE_SHIFT_UM))} 1' $(TILE_SITES) > $(SLICE_BUILD)/bad/shifted.tsv
	awk -F '\t' -v OFS='\t' 'NR == 2 {$$1 = $$1 "_renamed"} 1' $(TILE_SITES) > $(SLICE_BUILD)/bad/renamed.tsv
	head -1 $(TILE_SITES) > $(SLICE_BUILD)/bad/header.tsv
	$(call slice_figure_bad,shifted,% kept,$(SLICE_BUILD)/bad/shifted.tsv)
	$(call slice_figure_bad,renamed,no instance,$(SLICE_BUILD)/bad/renamed.tsv)
	$(call slice_figure_bad,header,no sites,$(SLICE_BUILD)/bad/header.tsv)
	$(call slice_figure_bad,missing,missing file: $(SLICE_BUILD)/bad/no_such.tsv,$(SLICE_BUILD)/bad/no_such.tsv)
	@echo "slice figure: every damaged sites file was caught"
