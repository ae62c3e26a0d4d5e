source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
source flow/scripts/cuts.tcl

# The last ECO, on the final database: hold at FF, timed as sign-off times
# it. Sign-off reads one corner a session, extracts with the kit's cut
# resistances, and reads the SDC after the parasitics, so that the port
# budgets count from the register nearest the mean clock arrival of the
# routed tree. The flow's sessions read the SDC first: on the routed top the
# budgets then counted from u_back/u_return_xbar/g_stage[4].lane[13]
# (198.5 ps at FF) where sign-off counted from
# u_front.u_request_xbar/slice_req_frac[15] (187.4 ps), and hold on the
# input fill_data[110] read +6.7 ps here against -4.5 ps at sign-off.
# Setup at SS is not timed here: hold buffers on the input paths that miss
# leave it to sign-off.
# The SPEF comes from a session of its own (flow/scripts/extract_cuts.tcl).
read_cell_libraries FF
read_db $level_build/6_final.odb
set_cut_resistances
read_spef $level_build/6_final_cuts.spef
read_clocked_constraints
proc report_hold {stage} {
  global level_build
  set line [format "%s FF: worst hold slack %.1f ps, worst setup slack %.1f ps, %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [sta::max_slew_violation_count]]
  puts $line
  set handle [open $level_build/reports/${stage}_hold.txt w]
  puts $handle $line
  close $handle
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    >> $level_build/reports/${stage}_hold.txt
}
report_hold 7_eco_input

# Hold buffers go in below 2 ps, to a 5 ps margin: each one adds nets to
# the incremental route, and the route moves neighbours' wires a little
set final_hold_trigger 2
set final_hold_margin 5
if {[sta::worst_slack_cmd min] < $final_hold_trigger * 1e-12} {
  remove_fillers
  set snapshot [placement_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $final_hold_margin -setup_margin 0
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

# the stage's timing comes from its own extraction, one corner a session
# (flow/scripts/report_extracted.tcl)
