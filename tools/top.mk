# synthesis of the top, with the tile's Liberty view and the SRAMs as macros

# $(call synthesize_top,SDC,NETLIST,REPORTS,TILE_LIB,SOURCES)
synthesize_top = SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) tools/synth_top.tcl $(1) $(2) $(3) $(THREADS) $(4) $(5) > $(3)/synthesis.log 2>&1 || (tail -30 $(3)/synthesis.log; false)

# settings of the layout tool outside OpenROAD's commands, as hooks of the stock flow
TOP_TOOL_HOOKS = TOOL_GLOBAL_ROUTE_TCL=tools/top_global_route.tcl
TOP_TOOL_HOOK_FILES = tools/top_global_route.tcl
