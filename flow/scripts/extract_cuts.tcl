source flow/scripts/open.tcl
source flow/scripts/cuts.tcl

# A stage's database extracted as sign-off extracts it (the kit's cut
# resistances), in a session of its own: extraction drops the router's
# patches, so a session that routes again must not extract first (the
# first final ECO did, and its route read 2.56 million violations)
set stage $::env(FLOW_EXTRACT_STAGE)
read_cell_libraries FF
read_db $level_build/$stage.odb
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_build/${stage}_cuts.spef
