# times in ps, capacitance in fF

# the block's ports timed alone: both clocks at their functional period,
# every port at its clock's edge, no derate and no uncertainty, since the
# timing model carries neither
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# the drivers and loads with which the model was written
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 8 [get_ports res_*]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[24]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[24]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $ring_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $ring_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock ring_clk $ring_outputs

# rst_n enters only the reset synchronisers, and the model was written with
# no hold check on it
set_false_path -hold -from [get_ports rst_n]
