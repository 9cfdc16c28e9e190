# modes: func and shift for sign-off, and the flow's own run when no mode is given,
# which leaves the test pins free so that the shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set apb_period 10000
} else {
  set core_period 888.89
  set apb_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs come with a typical view only, so their own delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test pins
if {$mode eq "shift"} {
  # shift: every chain moves one bit a cycle from scan_in to scan_out
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
  # functional use: scan logic idle
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow's run times both uses at the core period. The test pins are static
  # in func and have 10 ns in shift, so only their hold is repaired here.
  set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
}

# ports
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set mem_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_rsp_ready}]
set meta_inputs [get_ports meta_ready]
set meta_outputs [get_ports {meta_valid meta_addr[*] meta_data[*]}]
set raw_inputs [get_ports {raw_n_ready raw_s_ready}]
set raw_outputs [get_ports {raw_n_valid raw_n_addr[*] raw_n_data[*] raw_s_valid raw_s_addr[*] raw_s_data[*]}]
set pass_inputs [get_ports {pass_in[*]}]
set pass_outputs [get_ports {pass_out[*]}]
set other_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# shift mode gives every port the same 2.5 ns
proc constrain_ports {outside inputs input_max outputs output_max} {
  if {$::mode eq "shift"} {
    set input_max 2500
    set output_max 2500
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# memory read port
constrain_ports $core_outside $mem_inputs 400 $mem_outputs 400

# metadata write port
constrain_ports $core_outside $meta_inputs 356 $meta_outputs 356

# raw-write ports
constrain_ports $core_outside $raw_inputs 356 $raw_outputs 356

# pass-through bus
constrain_ports $core_outside $pass_inputs 489 $pass_outputs 400

# reset and scan pins
if {$mode eq "shift"} {
  # Every chain ends in the APB domain, so in shift the scan outputs count from
  # the APB clock, which the tester drives with the core clock's waveform.
  constrain_ports $core_outside $other_inputs 489 {} 0
  constrain_ports $apb_outside {} 0 $other_outputs 489
} else {
  constrain_ports $core_outside $other_inputs 489 $other_outputs 489
}

# apb
constrain_ports $apb_outside $apb_inputs 2000 $apb_outputs 2000

# crossings
if {$mode ne "shift"} {
  set crossing_bound $core_period

  # From apb_pclk to clk cross the start toggle, the snapshot request and the
  # configuration, which the core copies only after the start toggle has passed
  # its synchronizer. A bound of one core period keeps the configuration ahead of
  # the toggle; hold does not apply between the asynchronous clocks.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

  # From clk to apb_pclk cross the done toggle with its error flag, the busy level
  # and the snapshot acknowledge with the counter holding register, which stays
  # static until the acknowledge has passed its synchronizer. The same bound
  # keeps the held data ahead of its toggle.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

  # rst_n clears the reset synchronizers of both domains at once, and through
  # their asynchronous clear it reaches registers with synchronous resets and
  # the gated valid and ready outputs. It stays low for at least 10 ns, so half
  # of that bounds its paths to registers, and the outputs must fall within
  # three core periods. After the tree the input side of these paths carries the
  # reference register's clock latency, which the bound on the outputs absorbs.
  # The release is timed from the synchronizers' second stage.
  set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency [expr {3 * $core_period}] -from [get_ports rst_n] -to [all_outputs]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks apb_pclk]

  # apb_presetn also clears the core's copy of the APB reset synchronizer, and
  # the core sees it through that synchronizer only. Its port budget is most of
  # an APB period, so one APB period bounds these paths.
  set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn] -to [get_clocks clk]
  set_false_path -hold -from [get_ports apb_presetn] -to [get_clocks clk]

  # scan_in reaches only the tiles' scan inputs, whose flops take their functional
  # data while scan_en is 0; the shift mode times these paths.
  set_false_path -from [get_ports {scan_in[*]}] -through [get_pins {u_tile_*/scan_in[*]}]
}

# shift
if {$mode eq "shift"} {
  # The tester holds both resets inactive while it shifts, so their paths carry
  # no event in this mode; a period bounds them.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n apb_presetn}]
  set_false_path -hold -from [get_ports {rst_n apb_presetn}]

  # No chain runs from the APB domain into the core domain, and while scan_en is
  # 1 the registers take their scan inputs, not the functional crossings; a
  # period bounds these paths.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

  # The chains enter the APB domain through lockup latches into the scan inputs
  # of APB registers; the functional data pins of those registers are not
  # selected in this mode, and a period bounds their paths.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_pins {u_apb.*/D}]
  set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.*/D}]
}
