source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
if {[file exists flow/$level/finish_settings.tcl]} {
  source flow/$level/finish_settings.tcl
}
open_stage_corners 5_4_route
read_clocked_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $level_build/5_4_route.spef
}

# On the extracted routes, slew, setup and hold read worse than on the
# global routes: weak drivers on long wires (the top: 105 pins over the
# slew limit, setup -40 ps at SS after its route). Where any of them
# misses, the repairs go in as an ECO and the nets that they touch are
# routed again. Setup repair takes every failing endpoint here, since few
# are left.
set slow [expr {[sta::worst_slack_cmd max] < $route_setup_margin * 1e-12}]
set fast [expr {[sta::worst_slack_cmd min] < $hold_margin * 1e-12}]
set slews [sta::max_slew_violation_count]
set reach [expr {[info exists clock_leaf_reach] ? $clock_leaf_reach : 0}]
puts "after routing: setup under margin $slow, hold under margin $fast, $slews slew violations"
if {$slow || $fast || $slews > 0 || $reach > 0} {
  set snapshot [placement_snapshot]
  global_route -start_incremental
  if {$reach > 0} {
    puts "clock leaves split: [split_far_leaves $reach]"
  }
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked
  set nets [unroute_changed $snapshot]
  global_route -end_incremental
  detailed_route -output_drc $level_build/reports/6_final_drc.rpt -verbose 1
  puts "repair after routing: $nets nets routed again"
}

# filler in the gaps; no decap, whose shapes can break spacing to the
# wires that are already routed
filler_placement $filler_cells
check_placement -verbose
global_connect

# the final database, its DEF for the GDS and the netlist for the flush
# test; the DEF and database come before extraction, which drops the
# router's patches
save_stage 6_final
write_def $level_build/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/6_final.v

# timing on the extracted routes, counted without filler
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
remove_fillers
report_stage 6_final
report_corners 6_final
