# Limits of the Indus-TMU top level (tmu, slices as hardened blocks), from the Indus-TMU requirements.
kind = "block"
kit = "asap7"
cells = 41000                      # planned cells of top logic, corrected from the first synthesis at W = 16 (40,850); size allows 1.5 times

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static IR drop per rail, from the feed points to the slices' pins; the slice holds 1.0%

[routing]
top_layer = "M7"                   # the top routes up to M7 (section 4)
top_supply_layer = "M9"            # M8 and M9 carry power (section 4)

[power]
macro_mw.fakeregfile_64x64 = 2.0   # per 64x64 reorder-buffer macro, for IR analysis (section 4)

[timing]
max_delay_ns = 1.0                 # a crossing or asynchronous input is bounded by one core period

# Clocks. Scan shift entries first: the first entry that matches binds.
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz (section 3)
uncertainty_ns = [0.008, 0.030]    # hold, setup (section 3)

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # core clock 1.0 GHz (section 3)
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                    # register-ring clock 250 MHz (section 3)
uncertainty_ns = [0.008, 0.030]

# Ports. Scan shift: the tester's share of the 10 ns shift cycle, 2 ns each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional mode. West edge: taps and fills, 450 ps from the abutting ray-tracing unit;
# the link's ready outputs leave the same 450 ps to it (section 4).
[[timing.port]]
name = ["tap_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge: results, 500 ps output delay; writeback crosses the multiprocessor (section 4).
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# South edge: register ring, 1.6 ns input and output delay on ring_clk (section 4).
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Any other port in functional mode (clocks, reset, scan pins): the tightest of the above.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Function (sections 1 and 2): the testbench prints these figures.
[[goal]]
figure = "bench_warp_cycles"       # sustained cycles per warp on the incoherent-ray workload
max = 12.0

[[goal]]
figure = "bench_latency_cycles"    # cycles from a warp's last tap accepted to its first result, without conflicts
max = 20

[[goal]]
figure = "bench_alert_stop_cycles" # clock edges from the sensor's alert to the first edge without tap intake
max = 3

# Outline (section 4): 2:1, west to east, from the slices at 54% utilization at RTL freeze
# with 10.152 um channels and the spine that the top's area needs (273.672 x 136.620 um).
[[goal]]
figure = "die_area_um2"
max = 37390.0
