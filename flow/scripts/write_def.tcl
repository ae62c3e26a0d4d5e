source flow/scripts/open.tcl

# a DEF of a stage's database, for the layout picture
read_db $level_build/$::env(FLOW_DEF_STAGE).odb
write_def $level_build/$::env(FLOW_DEF_STAGE).def
