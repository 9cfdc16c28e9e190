# hand-off views of both levels from the final databases, each read back once

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_TILE = $(HANDOFF)/ddc_tile
HANDOFF_TOP = $(HANDOFF)/zebu_ddc
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
PYTHON_EXE ?= python3

HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/ddc_tile,.gds .lef .v _ss.lib _tt.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/zebu_ddc,.gds .lef .v _ss.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
HANDOFF_TILE_LOGS = $(addprefix $(HANDOFF_WORK)/ddc_tile,_gds.log _lef.log _read.log)
HANDOFF_TOP_LOGS = $(addprefix $(HANDOFF_WORK)/zebu_ddc,_gds.log _lef.log _read.log)
HANDOFF_DATABASES = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds \
  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# The final databases come from make signoff and are never remade here, so no
# rule below names them as a prerequisite. Every call starts from an empty folder.
.PHONY: handoff handoff-bad
handoff:
	for database in $(HANDOFF_DATABASES); do \
	  test -f $$database || { echo "missing $$database: run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST.txt

# the tile first, and the top's layout views ahead of those that need its extraction
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_TILE_FILES) $(HANDOFF_TILE_LOGS) $(filter %.gds %.lef %.v,$(HANDOFF_TOP_FILES)) \
    $(filter-out %_read.log,$(HANDOFF_TOP_LOGS)) $(HANDOFF_TOP_FILES) $(HANDOFF_TOP_LOGS) flow/common/handoff_manifest.py
	python3 flow/common/handoff_manifest.py $(HANDOFF) --level ddc_tile --level zebu_ddc \
	  $(addprefix --log ,$(HANDOFF_TILE_LOGS) $(HANDOFF_TOP_LOGS)) --output $@

# layouts
$(HANDOFF_TILE)/ddc_tile.gds:
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.gds $@

$(HANDOFF_TOP)/zebu_ddc.gds:
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $@

# netlists and abstracts
$(HANDOFF_TILE)/ddc_tile.v $(HANDOFF_TILE)/ddc_tile.lef &: flow/common/handoff_layout.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	ODB=$(TILE_RESULTS)/6_final.odb NETLIST=$(HANDOFF_TILE)/ddc_tile.v LEF=$(HANDOFF_TILE)/ddc_tile.lef \
	$(call layout_script,flow/common/handoff_layout.tcl,$(HANDOFF_WORK)/ddc_tile_layout.log)

$(HANDOFF_TOP)/zebu_ddc.v $(HANDOFF_TOP)/zebu_ddc.lef &: flow/common/handoff_layout.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	ODB=$(TOP_RESULTS)/6_final.odb NETLIST=$(HANDOFF_TOP)/zebu_ddc.v LEF=$(HANDOFF_TOP)/zebu_ddc.lef \
	$(call layout_script,flow/common/handoff_layout.tcl,$(HANDOFF_WORK)/zebu_ddc_layout.log)

# parasitics
$(HANDOFF_TILE)/ddc_tile_ss.spef $(HANDOFF_TILE)/ddc_tile_ff.spef &: flow/common/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	ODB=$(TILE_RESULTS)/6_final.odb SPEFS="$(HANDOFF_TILE)/ddc_tile_ss.spef $(HANDOFF_TILE)/ddc_tile_ff.spef" \
	FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/handoff_spef.tcl,$(HANDOFF_WORK)/ddc_tile_spef.log)

$(HANDOFF_TOP)/zebu_ddc_ss.spef $(HANDOFF_TOP)/zebu_ddc_ff.spef &: flow/common/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	ODB=$(TOP_RESULTS)/6_final.odb SPEFS="$(HANDOFF_TOP)/zebu_ddc_ss.spef $(HANDOFF_TOP)/zebu_ddc_ff.spef" \
	FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/handoff_spef.tcl,$(HANDOFF_WORK)/zebu_ddc_spef.log)

# timing models, one corner a session, from the constraints of the views
$(HANDOFF_WORK)/%_views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	$(call view_constraints,$<,$@)

HANDOFF_CORNER_NAME = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,typical))
# the rules hold one process corner, so the typical model is timed on the ss file
HANDOFF_CORNER_SPEF = $(if $(filter ff,$(1)),ff,ss)

$(HANDOFF_TILE)/ddc_tile_%.lib: $(HANDOFF_TILE)/ddc_tile_ss.spef $(HANDOFF_TILE)/ddc_tile_ff.spef \
    $(HANDOFF_WORK)/ddc_tile_views.sdc flow/common/views.tcl
	CORNER=$(call HANDOFF_CORNER_NAME,$*) ODB=$(TILE_RESULTS)/6_final.odb \
	SPEF=$(HANDOFF_TILE)/ddc_tile_$(call HANDOFF_CORNER_SPEF,$*).spef SDC=$(HANDOFF_WORK)/ddc_tile_views.sdc \
	LIB=$@ FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/views.tcl,$(HANDOFF_WORK)/ddc_tile_$*_lib.log)

$(HANDOFF_TOP)/zebu_ddc_%.lib: $(HANDOFF_TOP)/zebu_ddc_ss.spef $(HANDOFF_TOP)/zebu_ddc_ff.spef \
    $(HANDOFF_TILE)/ddc_tile_%.lib $(HANDOFF_WORK)/zebu_ddc_views.sdc flow/common/views.tcl
	CORNER=$(call HANDOFF_CORNER_NAME,$*) ODB=$(TOP_RESULTS)/6_final.odb \
	SPEF=$(HANDOFF_TOP)/zebu_ddc_$(call HANDOFF_CORNER_SPEF,$*).spef SDC=$(HANDOFF_WORK)/zebu_ddc_views.sdc \
	MACRO_LIBS="$(HANDOFF_TILE)/ddc_tile_$*.lib $(HANDOFF_SRAM_LIB)" \
	LIB=$@ FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/views.tcl,$(HANDOFF_WORK)/zebu_ddc_$*_lib.log)

# constraints of each mode, as read with the mode set
$(HANDOFF_TILE)/ddc_tile_%.sdc: $(HANDOFF_TILE)/ddc_tile_ss.spef $(TILE_SDC) flow/common/handoff_sdc.tcl
	SIGNOFF_MODE=$* ODB=$(TILE_RESULTS)/6_final.odb SPEF=$< SDC=$(TILE_SDC) MACRO_LIBS= OUT=$@ \
	FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/ddc_tile_$*_sdc.log)

$(HANDOFF_TOP)/zebu_ddc_%.sdc: $(HANDOFF_TOP)/zebu_ddc_ss.spef $(HANDOFF_TILE)/ddc_tile_ss.lib $(TOP_SDC) \
    flow/common/handoff_sdc.tcl
	SIGNOFF_MODE=$* ODB=$(TOP_RESULTS)/6_final.odb SPEF=$< SDC=$(TOP_SDC) \
	MACRO_LIBS="$(HANDOFF_TILE)/ddc_tile_ss.lib $(HANDOFF_SRAM_LIB)" OUT=$@ \
	FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/zebu_ddc_$*_sdc.log)

# read-back
HANDOFF_TILE_READ = FLOW_HOME=$(FLOW_HOME) DESIGN=ddc_tile MACRO_LIBS= NETLIST=$(HANDOFF_TILE)/ddc_tile.v \
  SPEFS="$(HANDOFF_TILE)/ddc_tile_ss.spef $(HANDOFF_TILE)/ddc_tile_ff.spef" \
  SDCS="$(HANDOFF_TILE)/ddc_tile_func.sdc $(HANDOFF_TILE)/ddc_tile_shift.sdc" \
  VIEWS="$(HANDOFF_TILE)/ddc_tile_ss.lib $(HANDOFF_TILE)/ddc_tile_tt.lib $(HANDOFF_TILE)/ddc_tile_ff.lib"
HANDOFF_TOP_READ = FLOW_HOME=$(FLOW_HOME) DESIGN=zebu_ddc NETLIST=$(HANDOFF_TOP)/zebu_ddc.v \
  MACRO_LIBS="$(HANDOFF_TILE)/ddc_tile_ss.lib $(HANDOFF_SRAM_LIB)" \
  SPEFS="$(HANDOFF_TOP)/zebu_ddc_ss.spef $(HANDOFF_TOP)/zebu_ddc_ff.spef" \
  SDCS="$(HANDOFF_TOP)/zebu_ddc_func.sdc $(HANDOFF_TOP)/zebu_ddc_shift.sdc" \
  VIEWS="$(HANDOFF_TOP)/zebu_ddc_ss.lib $(HANDOFF_TOP)/zebu_ddc_ff.lib"

$(HANDOFF_WORK)/ddc_tile_read.log: $(filter-out %.gds %.lef,$(HANDOFF_TILE_FILES)) flow/common/handoff_read.tcl
	$(HANDOFF_TILE_READ) $(call layout_script,flow/common/handoff_read.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^read back" $@

$(HANDOFF_WORK)/zebu_ddc_read.log: $(filter-out %.gds %.lef,$(HANDOFF_TOP_FILES)) $(HANDOFF_TILE)/ddc_tile_ss.lib \
    flow/common/handoff_read.tcl
	$(HANDOFF_TOP_READ) $(call layout_script,flow/common/handoff_read.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^read back" $@

$(HANDOFF_WORK)/ddc_tile_lef.log $(HANDOFF_WORK)/ddc_tile_gds.log: $(HANDOFF_TILE)/ddc_tile.lef $(HANDOFF_TILE)/ddc_tile.gds
$(HANDOFF_WORK)/zebu_ddc_lef.log $(HANDOFF_WORK)/zebu_ddc_gds.log: $(HANDOFF_TOP)/zebu_ddc.lef $(HANDOFF_TOP)/zebu_ddc.gds

$(HANDOFF_WORK)/%_lef.log: flow/common/handoff_read_lef.tcl
	LEF=$(filter %.lef,$^) DESIGN=$* FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/common/handoff_read_lef.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^read back" $@

# the SRAM model has no layout, so only the tile's is looked for in the top's file
$(HANDOFF_WORK)/%_gds.log: flow/common/handoff_gds.py
	$(PYTHON_EXE) flow/common/handoff_gds.py $(filter %.gds,$^) $* $(if $(filter zebu_ddc,$*),--merged ddc_tile) > $@.tmp
	mv $@.tmp $@
	cat $@

# the read-back seen to fail on damaged copies of the tile's views: a Liberty
# file, a SPEF file, an abstract and a GDS cut short, and an SDC file cut at a line end
HANDOFF_BAD = $(HANDOFF_WORK)/bad

# $(call handoff_bad_read,NAME,SETTINGS): the timer's read-back must stop with an error
handoff_bad_read = \
	$(HANDOFF_TILE_READ) $(2) $(call layout_script_fails,flow/common/handoff_read.tcl,$(HANDOFF_BAD)/$(1).log); \
	grep -m 1 -E '^(\[ERROR|Error)' $(HANDOFF_BAD)/$(1).log

handoff-bad: flow/common/handoff_read.tcl flow/common/handoff_read_lef.tcl flow/common/handoff_gds.py
	test -f $(HANDOFF_WORK)/ddc_tile_read.log || { echo "run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_BAD)
	head -c 500000 $(HANDOFF_TILE)/ddc_tile_ss.lib > $(HANDOFF_BAD)/ddc_tile_ss.lib
	head -c 3000000 $(HANDOFF_TILE)/ddc_tile_ss.spef > $(HANDOFF_BAD)/ddc_tile_ss.spef
	head -n 1000 $(HANDOFF_TILE)/ddc_tile_func.sdc > $(HANDOFF_BAD)/ddc_tile_func.sdc
	head -c 50000 $(HANDOFF_TILE)/ddc_tile.lef > $(HANDOFF_BAD)/ddc_tile.lef
	head -c 5000000 $(HANDOFF_TILE)/ddc_tile.gds > $(HANDOFF_BAD)/ddc_tile.gds
	$(call handoff_bad_read,liberty,VIEWS=$(HANDOFF_BAD)/ddc_tile_ss.lib)
	$(call handoff_bad_read,spef,SPEFS=$(HANDOFF_BAD)/ddc_tile_ss.spef)
	$(call handoff_bad_read,sdc,SDCS=$(HANDOFF_BAD)/ddc_tile_func.sdc)
	LEF=$(HANDOFF_BAD)/ddc_tile.lef DESIGN=ddc_tile FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script_fails,flow/common/handoff_read_lef.tcl,$(HANDOFF_BAD)/lef.log); \
	grep -m 1 -E '^(\[ERROR|Error)' $(HANDOFF_BAD)/lef.log
	if $(PYTHON_EXE) flow/common/handoff_gds.py $(HANDOFF_BAD)/ddc_tile.gds ddc_tile > $(HANDOFF_BAD)/gds.log 2>&1; \
	then echo "GDS read-back missed the damage"; exit 1; fi
	grep -m 1 FAIL $(HANDOFF_BAD)/gds.log
	@echo "hand-off read-back: every damaged view was caught"
