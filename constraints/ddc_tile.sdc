# modes: func and shift for sign-off, and the flow's own run when no mode is given,
# which leaves scan_en free so that both the functional and the shift paths get repaired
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

# clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 888.89
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$mode eq "shift"} {
  # shift: every chain moves one bit a cycle, clock gates open
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  # functional use: scan idle
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set spine_inputs [get_ports {in_load in_planes[*] in_sel[*] hold rst_n scan_en scan_in[*]}]
set tie_inputs [get_ports {tile_row tile_col[*]}]
set pop_input [get_ports out_pop]
set data_outputs [get_ports {out_data[*]}]
set spine_outputs [get_ports {range_valid range_min[*] range_max[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# shift mode gives every port the top's 2.5 ns
proc shift_or {budget} {
  expr {$::mode eq "shift" ? 2500 : $budget}
}

# spine inputs: a top register (clock to output 100 ps at SS) and up to 150 um of
# buffered wire fanning out to eight tiles (190 ps), with 60 ps for skew between the levels
set_input_delay {*}$outside -max [shift_or 350] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# tie cells beside each instance: constant, so 20 ps for their wire is enough
set_input_delay {*}$outside -max [shift_or 20] $tie_inputs
set_input_delay {*}$outside -min 0 $tie_inputs

# out_pop: the top's raw ready port (356 ps), an AND gate (25 ps) and a buffer
# tree along the row's outer edge to the farthest of its eight tiles (270 ps)
set_input_delay {*}$outside -max [shift_or 650] $pop_input
set_input_delay {*}$outside -min 0 $pop_input

# out_data: the top's raw-write port (356 ps) and up to 40 um of wire with one buffer (44 ps)
set_output_delay {*}$outside -max [shift_or 400] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# range and scan outputs: a top register up to 150 um away, wire 160 ps,
# setup 30 ps and skew 60 ps
set_output_delay {*}$outside -max [shift_or 250] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
