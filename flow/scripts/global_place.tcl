source flow/scripts/open.tcl
open_stage 3_scan

# a buffer at each switching port, for the port's slew and drive
buffer_ports -inputs -outputs

# timing-driven, with routability; then buffers for slew, load and fanout
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# setup repair with a margin for the clock tree and routing; SLVT comes in
# here, and only where a path needs it
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

report_stage 4_gpl
save_stage 4_gpl
