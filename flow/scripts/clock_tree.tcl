source flow/scripts/open.tcl
source flow/scripts/backend.tcl
open_stage_corners 5_1_stitch
read_constraints
clock_wire_rc

# macros off the tree while it is built
set detached [detach_clock_iterms [macro_clock_iterms $clock_detached_masters]]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement

# macros back on the register tree, by the level's own steps where it
# has them
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
} else {
  attach_beside_gates $detached $clock_root_buffer
}
detailed_placement

# port budgets from the tree's mean arrival, then slew, setup and hold at
# SS and FF
read_clocked_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_options -setup_margin $clock_tree_setup_margin -repair_tns $setup_repair_share
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_2_cts
report_corners 5_2_cts
save_stage 5_2_cts
