source flow/scripts/open.tcl
source flow/scripts/backend.tcl

# A routed stage's timing as sign-off reads it: one corner a session, the
# stage's extraction with the kit's cut resistances (flow/scripts/extract_cuts.tcl),
# and the SDC read after the parasitics, so that port budgets count from
# the routed tree. extract_parasitics in this session would leave the
# timer without wires (report_net: 0.00 fF of wire on every net).
set stage $::env(FLOW_REPORT_STAGE)
set corner $::env(FLOW_CORNER)
read_cell_libraries $corner
read_db $level_build/$stage.odb
read_spef $level_build/${stage}_cuts.spef
read_clocked_constraints

# setup at SS, with the stage's cell counts, counted without filler
remove_fillers
if {$corner eq "SS"} {
  report_stage $stage
}

set file $level_build/reports/${stage}_${corner}.txt
set line [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew violations" $stage $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count]]
puts $line
set handle [open $file w]
puts $handle $line
close $handle
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
