source flow/scripts/open.tcl

read_views
read_verilog $level_build/1_synth.v
link_design $level
read_constraints

# outline and macros, taps, supply grid, then the ports between the straps
source flow/$level/floorplan.tcl
source flow/scripts/taps.tcl
source flow/$level/pdn.tcl
suppress_message PPL 70
source flow/$level/pins.tcl

report_stage 2_floorplan
save_stage 2_floorplan
