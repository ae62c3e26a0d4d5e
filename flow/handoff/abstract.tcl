# the block's abstract as OpenROAD writes it: every occupied layer
# obstructed over the outline; flow/handoff/abstract_supply.py then adds
# the supply straps and opens M8 and M9
read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
