# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# test_mode low selects clk at the root mux and lets the synchronized reset through
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop on D and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their arcs carry twice the derate
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# neighbour
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# west stream
set west_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max 427 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 427 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# east stream
set east_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 533 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max 533 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# sideband
set_output_delay {*}$core -max 587 [get_ports {cp_status[*]}]
set_output_delay {*}$core -min 0 [get_ports {cp_status[*]}]

# scan chain ends, half a cycle each side
set_input_delay {*}$core -max 533 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 533 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is unrelated to clk and is sampled on clk, for assertion and release, by
# dmb_reset_sync, which has no asynchronous clear. Its wire to the
# synchronizer is held to one clock period, and there is no hold relation to keep.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
