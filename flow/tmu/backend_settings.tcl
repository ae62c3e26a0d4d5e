# scan chains of the top's own flip-flops: core on scan_in[23:16], ring on
# scan_in[24], stitched along bands of this height (um); the slices'
# chains are joined to scan_in[15:0] in the RTL
set scan_chains {clk {16 17 18 19 20 21 22 23} ring_clk {24}}
set scan_chain_limit 1200
set scan_band 5.0

# Clock tree: strong buffers, wires on M5. Every macro leaves the tree
# while it is built, since the tree builder clocked the macro tree's sinks
# hundreds of ps apart. The reorder-buffer macros and the sensor then get a
# buffer of their own beside a clock gate. The four slices hang on one hub
# whose root stands this far (um) north of their clock pins' centre, clear
# of the sensor and its halo (the die centre +3.0 um to +5.0 um)
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_detached_masters {fakeregfile_64x64 droop_sensor tmu_slice}
set slice_hub_offset 6.5

# leaf sinks beyond this reach (um) from their buffer move to a copy of it.
# At 50 um the routed top failed sign-off's clock slew at TT: 65.9 ps (at
# most 60) at five request-crossbar registers 46 um from their leaf
# buffer (clknet_4_10__leaf_u_front.u_request_xbar/fill_clk, 19.3 fF of
# wire), and a faster Vt of that buffer gained 1 ps. The slew grows with
# the square of the reach; 35 um moves 25 sinks on 32 nets
set clock_leaf_reach 35

# gated branches further than this from the mean arrival (ps) move to a
# better net of the tree, in at most this many rounds. At 40 ps and two
# rounds on stale estimates, the routed top's request-crossbar registers
# were clocked 47 ps ahead of the mean at SS (port skew 47.3 ps of 50)
set gate_tolerance 20
set gate_rounds 4

# repair after the tree aims this far above zero slack (ps), and hold keeps
# a margin for flat timing
set clock_tree_setup_margin 20
set hold_margin 10

# Setup repair after the tree and at global route takes on the worst
# endpoint only. The top's misses lie in the window's pick and refill,
# which the RTL closes; on the first placement (262 ps short) repair of
# all 1,832 failing endpoints ran 30 minutes without finishing a pass.
set setup_repair_share 0

# global route: the platform's share of tracks kept back on every layer.
# The first routed top read setup 49 ps worse than at global route (+9.1
# to -39.8 ps at SS) and 105 pins over the slew limit, on weak drivers of
# long wires; repair at global route aims above both by these margins
# (ps, per cent)
set routing_adjustment 0.25

set route_setup_margin 40
set route_slew_margin 20

# Each reroute of the repaired nets loses setup: a scratch session on the
# rebuilt top's clock tree read -38.8, -4.8, +7.2 and +14.5 ps at SS after
# four rounds of repair and reroute, so the stage repairs again until
# setup reaches this figure (ps), at most this many rounds
set route_repair_rounds 4
set route_repair_target 10

# filler of each Vt, since each row segment keeps the implant of its
# neighbours
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
