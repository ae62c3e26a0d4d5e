source flow/scripts/open.tcl
source flow/scripts/cuts.tcl

# one set of extraction rules serves every ASAP7 corner
read_cell_libraries SS
read_db $::env(FLAT_DATABASE)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
