source flow/scripts/open.tcl
source flow/scripts/backend.tcl
open_stage_corners 5_2_cts
read_clocked_constraints

# the share of each layer's tracks kept back for the detailed router; a
# level may keep back more on some layers
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
set congestion $level_build/reports/5_3_grt_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# slew and load, then setup and hold, on the routed wires; a level may
# keep a margin (per cent) for wires that extract worse than estimated
set design_margins {}
if {[info exists route_slew_margin]} {
  set design_margins [list -slew_margin $route_slew_margin -cap_margin $route_slew_margin]
}
repair_design {*}$design_margins
reroute_moved
estimate_parasitics -global_routing

# Setup repair reads its new and resized cells' nets as estimates until
# they are routed again: on the top, rerouting them took setup from +22.5
# to -38.8 ps at SS. A level may set route_repair_rounds, to repair and
# reroute again until setup reaches route_repair_target (ps); one round
# is the repair alone
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 1
}
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  repair_timing -setup {*}$setup_repair_options -setup_margin $route_setup_margin -repair_tns $setup_repair_share
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  reroute_moved
  if {$round + 1 < $route_repair_rounds} {
    estimate_parasitics -global_routing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts [format "repair round %d, after reroute: worst setup slack %.1f ps" $round $setup]
    if {$setup >= $route_repair_target} break
  }
}

# antennas by the technology's rules
if {[check_antennas]} {
  repair_antennas -iterations 5
  reroute_moved
  check_antennas
}

# usage of each gcell, for the congestion map; the heat map needs a
# session with the GUI, which runs offscreen
estimate_parasitics -global_routing
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $level_build/reports/5_3_grt_congestion.csv
report_stage 5_3_grt
report_corners 5_3_grt
save_stage 5_3_grt
