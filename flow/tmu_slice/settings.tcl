# views
set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set bank_lib $platform/lib/NLDM/fakeram7_256x32.lib
set macro_libs [dict create SS $bank_lib TT $bank_lib FF $bank_lib]

# outline: 54% utilisation, and a slice shape that gives the block 2:1
# with the spine and the channel between the slices (top floorplan)
set utilization 0.54
set spine_height 40.0
set channel_width 10.0

# bank row at the outer end
set bank_gap 6.0
set macro_halo 1.0

# ports on the spine edge, inner half, clear of the channel edge
set port_edge_clearance 10.0

# every port's buffer stands at its pin, so that the top's drivers see the
# same load in all four placements
set port_buffers_at_pins 1

# gate cloning would copy a held port buffer onto its port net (ODB-0373
# on req_corner[7] in the first such run), so setup repair does without it
set setup_repair_options {-skip_gate_cloning}

# placement; repair aims this far above zero slack
set setup_margin 40
set place_density 0.62

# highest signal routing layer
set top_routing_layer M6
