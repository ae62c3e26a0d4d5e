source flow/scripts/open.tcl
open_stage 4_gpl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 5_dpl
save_stage 5_dpl
