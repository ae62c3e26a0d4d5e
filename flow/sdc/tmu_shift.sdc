# times in ps, capacitance in fF

# both clocks at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the reorder-buffer macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# the sensor's views give the same figures at every corner, so they are a
# typical view too
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */droop_sensor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */droop_sensor]

# scan shift: scan muxes select SI, and clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]

# The tester runs the two clocks apart, and no chain mixes them. A path
# between them ends on a two-flop synchroniser, so it is bounded by one
# core period and has no hold check, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n is asynchronous at the pin and enters only the two reset
# synchronisers, so it is bounded by one core period without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# drivers and loads at the tester's side
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# the slice's views give its inputs no slew limit, where each input meets
# a port buffer with the cells' 320 ps, so every pin is held to it
set_max_transition 320 [current_design]

# the tester's share of the shift cycle
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {tap_valid[*] tap_data[*] fill_valid fill_addr[*] fill_data[*]}]
set core_outputs [get_ports {tap_ready fill_ready res_*}]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[24]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[24]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

# rst_n comes from the same source as in functional mode, within its
# one-period bound
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
