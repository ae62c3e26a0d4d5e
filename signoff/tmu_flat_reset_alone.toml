include = "signoff/tmu_flat.limits.toml"
design = "designs/tmu_reset_alone.json"

# the build folder; make signoff builds into build/, another folder is named with -D build=FOLDER
[vars]
build = "build"

# release 1.2: the top after the ECO (eco/reset_alone) and four copies of
# the 1.0 routed slice, merged
[files]
synth = "$build/eco/reset_alone/flat/1_synth.v"
odb = "$build/eco/reset_alone/flat/6_final.odb"
gds = "$build/eco/reset_alone/flat/6_final.gds"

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
sdc = ["flow/sdc/tmu_flat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tmu_flat_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters clk and ring_clk only through two-flop reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*sensor_enable*", "*u_ring*stop_enable*"]
reason = "SENSOR_EN and STOP_EN are configuration bits, each through a two-flop clk synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*force_stop*"]
reason = "FORCE_STOP is a configuration bit, through a two-flop clk synchroniser of its own that resets to 1"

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

# Yosys maps the reorder buffer's 16 five-bit counts to two 40-bit words, so
# the netlist's names result_count[0][*] and result_count[1][*] fall on the
# RTL's counts of tags 0 and 1. The flat check matches registers by name
# across both levels and loses its partners there; the top's own check
# passes with the same netlist. * stands for both hierarchy separators.
[[retimed]]
registers = ["u_back*u_rob*result_count*"]
reason = "synthesis maps the count array of tmu_rob to two 40-bit words named result_count[0] and result_count[1], whose bit names fall on other counts of the RTL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains in the layout"

# The ECO is held to release 1.1's flat block: the slices are the 1.0
# slice, and the top keeps every 1.1 cell, its clock tree, ports, pins and
# outline.
[frozen]
start = "$build/eco/force_stop/flat/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_count_reset_sync*", "u_ring.sensor_threshold_*"]
reason = "the count reset synchroniser and the sensor's threshold copy are new sinks of their neighbours' clock leaves"
