source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
source flow/scripts/port_buffers.tcl
open_stage_corners 5_4_route
read_clocked_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $level_build/5_4_route.spef
}

# On the extracted routes, slew, setup and hold can read worse than on
# the global routes (the first routed top: 105 pins over the slew limit,
# setup -40 ps at SS). Where setup is below zero, hold below its trigger
# (ps) or a slew misses, the repairs go in as an ECO, to the ECO's margins
# (ps), and the nets that they touch are routed again. Setup repair takes
# every failing endpoint here, since few are left. By default hold triggers
# at the level's margin, which flat timing needs (the slice: +3.9 ps at FF
# after its route, +15.2 after the ECO); a level whose incremental route
# is long sets the trigger to zero in its finish settings.
set eco_setup_margin 10
set eco_hold_margin $hold_margin
set eco_hold_trigger $hold_margin
set eco_hold_repair 1
if {[file exists flow/$level/finish_settings.tcl]} {
  source flow/$level/finish_settings.tcl
}
set slow [expr {[sta::worst_slack_cmd max] < 0}]
set fast [expr {$eco_hold_repair && [sta::worst_slack_cmd min] < $eco_hold_trigger * 1e-12}]
set slews [sta::max_slew_violation_count]
puts "after routing: setup below zero $slow, hold below $eco_hold_trigger ps $fast, $slews slew violations"
if {$slow || $fast || $slews > 0} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  repair_design
  # each repair only where its check fails: setup repair's rebuffering on
  # the incremental global routes stopped the slice's finish stage with
  # RSZ-0074 where setup had 4.4 ps to spare
  if {$slow} {
    repair_timing -setup {*}$setup_repair_options -setup_margin $eco_setup_margin -repair_tns 100
  }
  if {$fast} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
  }
  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked
  set nets [unroute_changed $snapshot]
  global_route -end_incremental
  set retries [route_eco $level_build/reports/6_final_drc.rpt 5]
  puts "repair after routing: $nets nets routed again, $retries routes again for pins without access"
}

# filler in the gaps; no decap, whose shapes can break spacing to the
# wires that are already routed
filler_placement $filler_cells
check_placement -verbose
puts "port buffers let go: [release_port_buffers]"
global_connect

# the final database, its DEF for the GDS and the netlist for the flush
# test; the DEF and database come before extraction, which drops the
# router's patches
save_stage 6_final
write_def $level_build/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/6_final.v

# the stage's timing comes from its own extraction, one corner a session
# (flow/scripts/report_extracted.tcl)
