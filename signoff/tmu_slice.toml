include = "signoff/tmu_slice.limits.toml"
design = "designs/tmu_slice.json"


[files]
synth = "build/tmu_slice/1_synth.v"
odb = "build/tmu_slice/6_final.odb"
gds = "build/tmu_slice/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32_model.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/tmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tmu_slice_shift.sdc"]

# Port budgets, derived from the top's centre registers (floorplan
# document, slice port budgets): the top's request registers drive the
# inputs, and its return crossbar registers capture the outputs.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: the tester's share of the 10 ns shift cycle, as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains in the layout"
