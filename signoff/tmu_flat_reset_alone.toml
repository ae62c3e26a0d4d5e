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
# the removed gates as the ECO stage lists them (build/eco/reset_alone/8_eco.log,
# "removed 188 gates that drive nothing")
except = ["u_count_reset_sync*", "u_ring.sensor_threshold_*",
  "_0690_", "_0692_", "_0694_", "_0699_", "_0702_", "_0703_", "_0704_", "_0705_", "_0706_",
  "_0707_", "_0708_", "_0709_", "_0710_", "_0711_", "_0712_", "_0713_", "_0714_", "_0715_",
  "_0716_", "_0723_", "_0725_", "_0781_", "_0782_", "_0783_", "_0784_", "_0785_", "_0786_",
  "_0787_", "_0788_", "_0789_", "_0790_", "_0791_", "_0792_", "_0793_", "_1043_", "_1044_",
  "_1045_", "_1046_", "_1047_", "_1048_", "_1049_", "_1051_", "_1052_", "_1055_", "_1057_",
  "_1058_", "_1059_", "_1060_", "_1062_", "_1063_", "_1064_", "_1065_", "_1067_", "_1068_",
  "_1069_", "_1070_", "_1071_", "_1072_", "_1073_", "_1074_", "_1075_", "_1076_", "_1077_",
  "_1078_", "_1079_", "_1080_", "_1081_", "_1082_", "_1083_", "_1084_", "_1085_", "_1086_",
  "_1088_", "_1089_", "_1090_", "_1092_", "_1093_", "_1094_", "_1095_", "_1096_", "_1097_",
  "_1098_", "_1100_", "_1101_", "_1102_", "_1103_", "_1104_", "_1105_", "_1106_", "_1107_",
  "_1108_", "_1109_", "_1110_", "_1111_", "_1112_", "_1113_", "_1114_", "_1115_", "_1116_",
  "_1117_", "_1118_", "_1119_", "_1120_", "_1121_", "_1122_", "_1123_", "_1124_", "_1125_",
  "_1126_", "_1127_", "_1128_", "_1129_", "_1130_", "_1131_", "_1132_", "_1133_", "_1134_",
  "_1135_", "_1136_", "_1137_", "_1138_", "_1139_", "_1140_", "_1141_", "_1142_", "_1143_",
  "_1144_", "_1145_", "_1146_", "_1147_", "_1148_", "_1149_", "_1150_", "_1151_", "_1152_",
  "_1153_", "_1154_", "_1155_", "_1156_", "_1157_", "_1158_", "_1159_", "_1160_", "_1161_",
  "_1162_", "_1163_", "_1164_", "_1165_", "_1166_", "_1167_", "_1168_", "_1169_", "_1170_",
  "_1171_", "_1172_", "_1173_", "_1174_", "_1175_", "_1176_", "_1177_", "_1178_", "_1179_",
  "_1180_", "_1181_", "_1182_", "_1183_", "_1184_", "_1185_", "_1186_", "_1187_", "_1192_",
  "_1193_", "_1194_", "_1195_", "_1196_", "_1197_", "_1198_", "_1199_", "_1200_", "_1201_",
  "_1202_", "_1400_", "_1401_", "_1402_", "_1403_", "place5789", "place5790", "place5797"]
reason = "the count reset synchroniser and the sensor's threshold copy are new sinks of their neighbours' clock leaves; the 188 gates of the replaced cones drive nothing after the patch and are removed"

# Targets of the ECO, from the patch (build/eco/reset_alone/cones.txt):
# 253 gates of the changed cones, copied whole down to registers and
# ports, 18 scan flip-flops and at most 10 hold buffers; at most 200 gates
# of the replaced cones go (188 drive nothing after the patch); at most 5
# setup swaps (eco/force_stop/setup.tcl) and 3 slew or hold swaps of the
# finish settings change size; nothing moves. The stage routes 380 nets
# again (the new nets, the leaves that the cones read, the inputs of the
# removed gates, clock leaves, scan enables and chain links); the router
# may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 281

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 760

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
