include = "signoff/tmu_flat.limits.toml"
design = "designs/tmu_force_stop.json"

# the build folder; make signoff builds into build/, another folder is named with -D build=FOLDER
[vars]
build = "build"

# release 1.1: the top after the ECO (eco/force_stop) and four copies of
# the 1.0 routed slice, merged
[files]
synth = "$build/eco/force_stop/flat/1_synth.v"
odb = "$build/eco/force_stop/flat/6_final.odb"
gds = "$build/eco/force_stop/flat/6_final.gds"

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
reason = "Gray counts that step at most once in 8 clk cycles, each bit through a two-flop ring_clk synchroniser; Gray bit 7 equals count bit 7, and synthesis keeps one flip-flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["*u_alert*alert_captured*"]
reason = "flop A reaches ALERT_NOW through a two-flop ring_clk synchroniser"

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

# The ECO is held to the 1.0 flat block: the slices are the 1.0 slice, and
# the top keeps every 1.0 cell, its clock tree, ports, pins and outline.
[frozen]
start = "$build/tmu_flat/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.force_stop*", "u_alert.u_force_stop_sync*",
  "_0701_", "_0924_", "_0927_", "_0931_", "_0932_", "_0933_", "_0934_", "_0935_", "_0936_", "_0937_"]
reason = "the FORCE_STOP register and its synchroniser are new sinks of their neighbours' clock leaves; the inverter that drove intake_stop and the gates of the replaced cone of ring_out_data[2] drive nothing after the patch and are removed"

# targets of the ECO, as at the top (signoff/tmu_force_stop.toml)
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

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
