include = "signoff/tmu.limits.toml"
design = "designs/tmu.json"


[files]
synth = "build/tmu/1_synth.v"
odb = "build/tmu/6_final.odb"
gds = "build/tmu/6_final.gds"

# the four slices, hardened: views of the slice's own layout
[[macro]]
name = "tmu_slice"
lef = "build/tmu_slice/views/tmu_slice.lef"
gds = "build/tmu_slice/6_final.gds"
lib = { slow = "build/tmu_slice/views/tmu_slice_ss.lib", typical = "build/tmu_slice/views/tmu_slice_tt.lib", fast = "build/tmu_slice/views/tmu_slice_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64_model.sv"]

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds rst_n high and the synchronisers' flip-flops shift as chain members"

# configuration from the register ring into clk
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*sensor_enable*", "*u_ring*stop_enable*"]
reason = "SENSOR_EN and STOP_EN are configuration bits, each through a two-flop clk synchroniser"

# counts and flop A from clk into the register ring
[[crossing]]
scheme = "synchroniser"
from = ["*u_alert_counter*gray*", "*u_warp_counter*gray*"]
reason = "Gray counts that step at most once in 8 clk cycles, each bit through a two-flop ring_clk synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*u_alert*alert_captured*"]
reason = "flop A reaches ALERT_NOW through a two-flop ring_clk synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains in the layout"
