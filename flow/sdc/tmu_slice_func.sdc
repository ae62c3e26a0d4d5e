# times in ps, capacitance in fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# The flow's own sessions leave scan_en free, so that its net gets buffered
# and the shift paths are timed and repaired as well
if {![info exists ::flow_scan_free]} {
  # functional mode: scan muxes select D, and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the top's registers; the clock port's driver is
# left out when the block's timing views are written, since
# write_timing_model adds it to every arc
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 $outputs

# port budgets from the top's centre registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 680 $outputs
set_output_delay {*}$outside -min 0 $outputs
