source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
source flow/scripts/cuts.tcl

# The last ECO, on the final database. The finish stage judges its ECO on
# the route stage's SPEF, whose cuts have no resistance, and does not time
# its own incremental route again. Here the routed database is extracted
# with the kit's cut resistances, as sign-off extracts it, and that SPEF is
# read into both corners. Misses go to Vt swaps first, which keep every
# footprint and route; hold buffers and an incremental route follow only
# if a miss remains.
open_stage_corners 6_final
read_clocked_constraints
set_cut_resistances
set spef $level_build/7_eco_input.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corners 7_eco_input

# the level's Vt-swap procedures and margins
set eco_setup_margin 5
set eco_hold_margin 5
source flow/$level/finish_settings.tcl
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
  puts "Vt swaps for setup: [swap_vt_on_failing_paths $eco_setup_margin 10]"
}
if {[sta::worst_slack_cmd min] < $eco_hold_margin * 1e-12} {
  puts "Vt swaps for hold: [swap_vt_on_hold_paths $eco_hold_margin 10]"
}
if {[sta::max_slew_violation_count] > 0} {
  puts "Vt swaps for slew: [swap_vt_on_slew_drivers 3]"
}

# Hold buffers go in below 2 ps: sign-off counts the port budgets from
# the register nearest the mean clock arrival at one corner, which moved
# the slice's input hold by 0.8 ps against this session's choice
set final_hold_trigger 2
set fast [expr {[sta::worst_slack_cmd min] < $final_hold_trigger * 1e-12}]
puts "after Vt swaps: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
  [sta::max_slew_violation_count] slew violations"
if {$fast} {
  remove_fillers
  set snapshot [placement_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked
  set nets [unroute_changed $snapshot]
  global_route -end_incremental
  set retries [route_eco $level_build/reports/7_eco_drc.rpt 5]
  puts "hold repair: $nets nets routed again, $retries routes again for pins without access"
  filler_placement $filler_cells
  check_placement -verbose
}
global_connect

save_stage 7_eco
write_def $level_build/7_eco.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/7_eco.v

# timing on the ECO's own extraction, both corners, counted without filler
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_build/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $level_build/7_eco.spef
}
remove_fillers
report_stage 7_eco
report_corners 7_eco
