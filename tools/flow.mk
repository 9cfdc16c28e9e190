# tools of the flow; the project Makefile calls only the functions below

SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
VIEWER = openroad

# $(call synthesize,TOP,SDC,NETLIST,REPORTS,FLAVOURS,SOURCES): FLAVOURS as R L SL, the first for the registers;
# MACRO_LIBS and MACRO_LEFS in the environment add the views of macros
synthesize = FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) "$(5)" $(6) > $(4)/synthesis.log 2>&1 || (tail -30 $(4)/synthesis.log; false)

# $(call layout_script,SCRIPT,LOG): a Tcl script with OpenROAD's commands; settings come from the environment
layout_script = $(LAYOUT) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# $(call layout_script_fails,SCRIPT,LOG): for a damaged input, passes only where the script stops with an error
layout_script_fails = $(LAYOUT) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1; \
  test $$? -ne 0 || { echo "$(1) passed on a damaged input, see $(2)"; false; }

# $(call viewer_script,SCRIPT,LOG): the open tool, for pictures
viewer_script = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# the stock flow, run by the layout tool
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT)

# $(call equivalence,TOP,NETLIST,STAGES,WORK,SOURCES): functional mode, scan outputs off both sides
equivalence = FLOW_HOME=$(FLOW_HOME) tools/equiv.sh $(1) $(2) $(3) $(4) $(THREADS) "R L SL" $(5)
