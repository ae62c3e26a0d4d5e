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

# signal and clock layers of the level (requirements, section 4: slices M1 to M6, top up to M7)
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

report_stage 2_floorplan
save_stage 2_floorplan
