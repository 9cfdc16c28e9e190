lassign $argv top sdc netlist reports threads flavours
set sources [lrange $argv 6 end]
file mkdir [file dirname $netlist] $reports

# slow corner libraries, macros' views last because the first sets the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt $flavours {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                 AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
if {[info exists env(MACRO_LIBS)]} {
  lappend libs {*}$env(MACRO_LIBS)
}
read_liberty $libs
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists env(MACRO_LEFS)]} {
  read_lef $env(MACRO_LEFS)
}
set_thread_count $threads

# cells
# Registers map only to flops with a scan twin (DFFHQN to SDFH), which the layout
# swaps in after the floorplan; clock gates come only from the RTL's instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set first_vt [lindex $flavours 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_vt H] -low [list TIELOx1_ASAP7_75t_$first_vt L] -per_port
set_port_buffer BUFx2_ASAP7_75t_$first_vt

# registers as in the RTL, for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $reports/stages
write_netlist $netlist
report_results
report_cell_usage
report_checks -path_count 5 > $reports/paths.txt
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
