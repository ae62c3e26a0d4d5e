# times in ps, capacitance in fF

# core clock and register-ring clock
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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

# The flow's own sessions leave scan_en free, so that its net gets buffered
# and the shift paths are timed and repaired as well
if {![info exists ::flow_scan_free]} {
  # functional mode: scan muxes select D, and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# The two clocks are asynchronous. Every path between them ends on a
# two-flop synchroniser (configuration bits, Gray counts, flop A), so it
# is bounded by one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n is asynchronous at the pin and enters only the two reset
# synchronisers, so it is bounded by one core period without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# drivers and loads; the clock ports' driver is left out when the block's
# timing views are written, since write_timing_model adds it to every arc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]
set_load 8 [get_ports res_*]

# The slice's views give its inputs no slew limit, and each input meets a
# port buffer whose limit is the cells' 320 ps; the top alone read 645 ps at
# u_slice1/fill_data[0], which only the flat block failed. Every pin is
# held to the cells' limit.
set_max_transition 320 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west edge: taps and fills from the ray-tracing unit
set west_inputs [get_ports {tap_valid[*] tap_data[*] fill_valid fill_addr[*] fill_data[*]}]
set west_outputs [get_ports {tap_ready fill_ready}]
set_input_delay {*}$core -max 450 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge: results across the multiprocessor
set_output_delay {*}$core -max 500 [get_ports {res_*}]
set_output_delay {*}$core -min 0 [get_ports {res_*}]

# south edge: the register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# reset and scan chains; chains 0 to 23 shift on clk, chain 24 on ring_clk
set core_inputs [get_ports rst_n]
set core_outputs {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 450 [get_ports {scan_in[24]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[24]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[24]}]
