# gatesyn tools/synth_top.tcl SDC NETLIST REPORTS THREADS TILE_LIB SOURCES..
lassign $argv sdc netlist reports threads tile_lib
set sources [lrange $argv 5 end]
file mkdir [file dirname $netlist] $reports

# slow corner libraries, then the macros' views
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {R L} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                 AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list %s $flavour] $group]
  }
}
lappend libs $tile_lib $lib_dir/fakeram_256x128.lib
read_liberty $libs
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_thread_count $threads

# cells as at the tile, but for the reset synchronizers' flops with clear
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# registers as in the RTL, for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the tile is built by its own flow and enters as its Liberty view
read_rtl -top zebu_ddc -ignore_assertions -blackbox ddc_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis only: its layout estimate ignores the maximum delays on the reset
# ports and between the two clocks, judges those short paths missed by far and
# then relaxes every path of the core clock. Layout times them as constrained.
set_false_path -from [get_ports {rst_n apb_presetn}]
set_false_path -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -to [get_clocks clk]

# a late derate 5% over that of layout, for the wires along the spine
set_timing_derate -late 1.10

synthesize -effort high -stages $reports/stages
write_netlist $netlist
report_results
report_cell_usage
report_checks -path_count 5 > $reports/paths.txt
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
