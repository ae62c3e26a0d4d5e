include = "signoff/tmu.limits.toml"
design = "designs/tmu_reset_alone.json"

# the build folder; make signoff builds into build/, another folder is named with -D build=FOLDER
[vars]
build = "build"


# release 1.2: the patched RTL resynthesised, and the ECO on release 1.1's
# top database (eco/reset_alone)
[files]
synth = "$build/eco/reset_alone/1_synth.v"
odb = "$build/eco/reset_alone/9_final.odb"
gds = "$build/eco/reset_alone/9_final.gds"

# the four slices, hardened: the released views of the slice's own layout,
# equal to the rebuilt slice's by make check-slice-views
[[macro]]
name = "tmu_slice"
lef = "views/tmu_slice/tmu_slice.lef"
gds = "$build/tmu_slice/6_final.gds"
lib = { slow = "views/tmu_slice/tmu_slice_ss.lib", typical = "views/tmu_slice/tmu_slice_tt.lib", fast = "views/tmu_slice/tmu_slice_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32_model.sv"]
# the kit's timing without its power, so that the locked macro_mw is the macro's whole power
lib = "$build/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64_model.sv"]
# the kit's timing without its power, so that the locked macro_mw is the macro's whole power
lib = "$build/views/fakeregfile_64x64.lib"

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/droop_sensor_model.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tmu_shift.sdc"]

# the reset: asynchronous at the pin, synchronised into each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters clk and ring_clk only through two-flop reset synchronisers"

# configuration from the register ring into clk
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*sensor_enable*", "*u_ring*stop_enable*"]
reason = "SENSOR_EN and STOP_EN are configuration bits, each through a two-flop clk synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*force_stop*"]
reason = "FORCE_STOP is a configuration bit, through a two-flop clk synchroniser of its own that resets to 1"

# counts and flop A from clk into the register ring
[[crossing]]
scheme = "synchroniser"
from = ["*u_alert_counter*gray*", "*u_warp_counter*gray*", "*u_alert_counter*count*7*", "*u_warp_counter*count*7*"]
reason = "Gray counts that step at most once in 8 clk cycles, each bit through a two-flop ring_clk synchroniser; they clear only with the ring's reset, by the first ring_clk edge at which the node holds the synchronisers at 0; Gray bit 7 equals count bit 7, and synthesis keeps one flip-flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["*u_alert*alert_captured*"]
reason = "flop A reaches ALERT_NOW through a two-flop ring_clk synchroniser"

# the ring's reset into clk, which clears the counts
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_reset_sync*"]
reason = "the ring's synchronised reset reaches the counters through a two-flop clk synchroniser, u_count_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains in the layout"

# The ECO is held to release 1.1's database: every 1.1 cell keeps its
# place and master, the clock tree keeps its buffers and every 1.1 sink,
# and the ports, pins and outline stay.
[frozen]
start = "$build/eco/force_stop/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_count_reset_sync*", "u_ring.sensor_threshold_*"]
reason = "the count reset synchroniser and the sensor's threshold copy are new sinks of their neighbours' clock leaves"

# Power and static IR at TT, on the workload run. The bench loads the 256
# tiles first and then sends the taps until the block is idle; it prints
# both times. The window holds the taps alone, since the load is about 60%
# of the run and is not the sustained workload.
# Bumps: a 40 um array on each rail, the rails 20 um apart in x and in y,
# as flow/tmu/pdn.tcl places them; written by flow/scripts/power_sources.py.
[power]
mode = "func"
workload = "test=workload"
from_ns = "taps_start_ns"
to_ns = "taps_end_ns"
sources.VDD = [
  ["M9", 36.836, 28.31], ["M9", 76.836, 28.31], ["M9", 116.836, 28.31], ["M9", 156.836, 28.31],
  ["M9", 196.836, 28.31], ["M9", 236.836, 28.31], ["M9", 36.836, 68.31], ["M9", 76.836, 68.31],
  ["M9", 116.836, 68.31], ["M9", 156.836, 68.31], ["M9", 196.836, 68.31], ["M9", 236.836, 68.31],
  ["M9", 36.836, 108.31], ["M9", 76.836, 108.31], ["M9", 116.836, 108.31], ["M9", 156.836, 108.31],
  ["M9", 196.836, 108.31], ["M9", 236.836, 108.31],
]
sources.VSS = [
  ["M9", 16.836, 8.31], ["M9", 56.836, 8.31], ["M9", 96.836, 8.31], ["M9", 136.836, 8.31],
  ["M9", 176.836, 8.31], ["M9", 216.836, 8.31], ["M9", 256.836, 8.31], ["M9", 16.836, 48.31],
  ["M9", 56.836, 48.31], ["M9", 96.836, 48.31], ["M9", 136.836, 48.31], ["M9", 176.836, 48.31],
  ["M9", 216.836, 48.31], ["M9", 256.836, 48.31], ["M9", 16.836, 88.31], ["M9", 56.836, 88.31],
  ["M9", 96.836, 88.31], ["M9", 136.836, 88.31], ["M9", 176.836, 88.31], ["M9", 216.836, 88.31],
  ["M9", 256.836, 88.31], ["M9", 16.836, 128.31], ["M9", 56.836, 128.31], ["M9", 96.836, 128.31],
  ["M9", 136.836, 128.31], ["M9", 176.836, 128.31], ["M9", 216.836, 128.31], ["M9", 256.836, 128.31],
]
