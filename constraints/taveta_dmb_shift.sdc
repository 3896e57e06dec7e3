# times in ps, capacitances in fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high selects scan_clk at the root mux and holds the synchronized reset inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on SI and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
set tester [at_mean_arrival scan_clk]

# scan chain ends
set_input_delay {*}$tester -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# stream and sideband ports, half a scan cycle each side
set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] cp_status[*]}]
set_input_delay {*}$tester -max 5000 $stream_inputs
set_input_delay {*}$tester -min 0 $stream_inputs
set_output_delay {*}$tester -max 5000 $stream_outputs
set_output_delay {*}$tester -min 0 $stream_outputs

# reset
# rst_n is sampled on clk by dmb_reset_sync, which has no asynchronous clear; in
# this mode test_mode holds the synchronizer's output inactive. Its wire is held
# to one core clock period, as in functional mode, with no hold relation.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
