source flow/scripts/open.tcl
source flow/scripts/port_buffers.tcl
open_stage 4_gpl

if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  place_port_buffers
}
detailed_placement
optimize_mirroring
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  hold_port_buffers
}
check_placement -verbose
estimate_parasitics -placement

report_stage 5_dpl
save_stage 5_dpl
