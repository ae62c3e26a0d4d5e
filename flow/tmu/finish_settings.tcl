# the finish stage moves leaf clock sinks beyond this reach (um) from their
# buffer to a copy of it; the routed top's fill_clk leaves reached 55 to
# 67 um and gave 8 clock pins 64.8 ps of slew at TT (limit 60 ps)
set clock_leaf_reach 50
