# Limits of the texel slice (tmu_slice), from the Indus-TMU requirements.
# The slice's port budgets are derived from the top and stand in signoff/tmu_slice.toml.
kind = "block"
kit = "asap7"
cells = 13500                      # planned cells of one slice, corrected from the first synthesis at W = 16 (13,328); size allows 1.5 times

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static IR drop per rail; the top holds 2.0% (section 4: the levels' drops add)

[routing]
top_layer = "M6"                   # slices route on M1 to M6 (section 4)
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5     # per 256x32 bank, for IR analysis (section 4)

# Scan shift first: the first entry that matches binds.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz (section 3)
uncertainty_ns = [0.008, 0.030]    # hold, setup (section 3)

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # core clock 1.0 GHz (section 3)
uncertainty_ns = [0.008, 0.030]

# Outline (section 4): the slice at 54% utilization at RTL freeze, as placed.
[[goal]]
figure = "die_area_um2"
max = 5722.0
