include = "signoff/rsi_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rsi_cluster/synth.v"
def = "build/rsi_cluster/final.def"
gds = "build/rsi_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsi_cluster/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rsi_cluster/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsi_cluster/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rsi_cluster/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/rsi_cluster/tap.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rsi_partition"
lef = "build/rsi_partition/abstract/rsi_partition.lef"
gds = "build/rsi_partition/final.gds"
lib = { slow = "build/rsi_partition/abstract/rsi_partition_slow.lib", typical = "build/rsi_partition/abstract/rsi_partition_typical.lib", fast = "build/rsi_partition/abstract/rsi_partition_fast.lib" }

# port budgets beyond the specification's
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["row_ready"]
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = ["srch_*"]
input_ns = [0.0, 0.40]
load_ff = 3

[[timing.port]]
name = ["row_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["srch_*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["ring_*", "tdo"]
load_ff = 10

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_ring_reset.u_sync.stage1"]
modes = ["func", "bist", "tap"]
reason = "reset pins, each synchronized in two stages by its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset.pipeline"]
modes = ["func", "bist", "tap"]
reason = "the pin meets the reset pipeline only in the redundant term of the test-mode multiplexer, which test_mode = 0 masks"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the tester drives the resets as synchronous inputs, through the bypass into the reset pipelines"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.mbist_start"]
reason = "IEEE 1149.1 reset: it clears the TAP controller, the instruction and MBIST_CTRL asynchronously, and is released while tms holds Test-Logic-Reset"

# crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_transfer.request"]
reason = "configuration request from the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_transfer.holding"]
reason = "map and WM_RESET, held while the request is high and loaded only after the request is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_transfer.acknowledge", "u_config.u_transfer.core_loaded", "u_watermark.status"]
reason = "acknowledge, loaded flag and sticky status bits to the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "BIST start level from MBIST_CTRL to the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "BIST done to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "fail bits, written only when done rises and read by the TAP through the synchronized done"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock domain or enters a partition"

# bumps of 16 um on a 50 um grid, VDD and VSS alternating, fed at every M9 strap of their net under the bump
[power]
sources.VDD = [
  ["M9", 8.08, 18.42], ["M9", 13.28, 18.42], ["M9", 106.88, 18.42], ["M9", 112.08, 18.42],
  ["M9", 117.28, 18.42], ["M9", 205.68, 18.42], ["M9", 210.88, 18.42], ["M9", 216.08, 18.42],
  ["M9", 304.48, 18.42], ["M9", 309.68, 18.42], ["M9", 314.88, 18.42], ["M9", 403.28, 18.42],
  ["M9", 408.48, 18.42], ["M9", 413.68, 18.42], ["M9", 507.28, 18.42], ["M9", 512.48, 18.42],
  ["M9", 606.08, 18.42], ["M9", 611.28, 18.42], ["M9", 616.48, 18.42], ["M9", 704.88, 18.42],
  ["M9", 710.08, 18.42], ["M9", 715.28, 18.42], ["M9", 803.68, 18.42], ["M9", 808.88, 18.42],
  ["M9", 814.08, 18.42], ["M9", 907.68, 18.42], ["M9", 912.88, 18.42], ["M9", 1006.48, 18.42],
  ["M9", 1011.68, 18.42], ["M9", 1016.88, 18.42], ["M9", 1105.28, 18.42], ["M9", 1110.48, 18.42],
  ["M9", 1115.68, 18.42], ["M9", 1204.08, 18.42], ["M9", 1209.28, 18.42], ["M9", 1214.48, 18.42],
  ["M9", 1308.08, 18.42], ["M9", 1313.28, 18.42], ["M9", 1406.88, 18.42], ["M9", 1412.08, 18.42],
  ["M9", 1417.28, 18.42], ["M9", 54.88, 68.42], ["M9", 60.08, 68.42], ["M9", 65.28, 68.42],
  ["M9", 153.68, 68.42], ["M9", 158.88, 68.42], ["M9", 164.08, 68.42], ["M9", 257.68, 68.42],
  ["M9", 262.88, 68.42], ["M9", 356.48, 68.42], ["M9", 361.68, 68.42], ["M9", 366.88, 68.42],
  ["M9", 455.28, 68.42], ["M9", 460.48, 68.42], ["M9", 465.68, 68.42], ["M9", 554.08, 68.42],
  ["M9", 559.28, 68.42], ["M9", 564.48, 68.42], ["M9", 658.08, 68.42], ["M9", 663.28, 68.42],
  ["M9", 756.88, 68.42], ["M9", 762.08, 68.42], ["M9", 767.28, 68.42], ["M9", 855.68, 68.42],
  ["M9", 860.88, 68.42], ["M9", 866.08, 68.42], ["M9", 954.48, 68.42], ["M9", 959.68, 68.42],
  ["M9", 964.88, 68.42], ["M9", 1053.28, 68.42], ["M9", 1058.48, 68.42], ["M9", 1063.68, 68.42],
  ["M9", 1157.28, 68.42], ["M9", 1162.48, 68.42], ["M9", 1256.08, 68.42], ["M9", 1261.28, 68.42],
  ["M9", 1266.48, 68.42], ["M9", 1354.88, 68.42], ["M9", 1360.08, 68.42], ["M9", 1365.28, 68.42],
  ["M9", 8.08, 118.42], ["M9", 13.28, 118.42], ["M9", 106.88, 118.42], ["M9", 112.08, 118.42],
  ["M9", 117.28, 118.42], ["M9", 205.68, 118.42], ["M9", 210.88, 118.42], ["M9", 216.08, 118.42],
  ["M9", 304.48, 118.42], ["M9", 309.68, 118.42], ["M9", 314.88, 118.42], ["M9", 403.28, 118.42],
  ["M9", 408.48, 118.42], ["M9", 413.68, 118.42], ["M9", 507.28, 118.42], ["M9", 512.48, 118.42],
  ["M9", 606.08, 118.42], ["M9", 611.28, 118.42], ["M9", 616.48, 118.42], ["M9", 704.88, 118.42],
  ["M9", 710.08, 118.42], ["M9", 715.28, 118.42], ["M9", 803.68, 118.42], ["M9", 808.88, 118.42],
  ["M9", 814.08, 118.42], ["M9", 907.68, 118.42], ["M9", 912.88, 118.42], ["M9", 1006.48, 118.42],
  ["M9", 1011.68, 118.42], ["M9", 1016.88, 118.42], ["M9", 1105.28, 118.42], ["M9", 1110.48, 118.42],
  ["M9", 1115.68, 118.42], ["M9", 1204.08, 118.42], ["M9", 1209.28, 118.42], ["M9", 1214.48, 118.42],
  ["M9", 1308.08, 118.42], ["M9", 1313.28, 118.42], ["M9", 1406.88, 118.42], ["M9", 1412.08, 118.42],
  ["M9", 1417.28, 118.42], ["M9", 54.88, 168.42], ["M9", 60.08, 168.42], ["M9", 65.28, 168.42],
  ["M9", 153.68, 168.42], ["M9", 158.88, 168.42], ["M9", 164.08, 168.42], ["M9", 257.68, 168.42],
  ["M9", 262.88, 168.42], ["M9", 356.48, 168.42], ["M9", 361.68, 168.42], ["M9", 366.88, 168.42],
  ["M9", 455.28, 168.42], ["M9", 460.48, 168.42], ["M9", 465.68, 168.42], ["M9", 554.08, 168.42],
  ["M9", 559.28, 168.42], ["M9", 564.48, 168.42], ["M9", 658.08, 168.42], ["M9", 663.28, 168.42],
  ["M9", 756.88, 168.42], ["M9", 762.08, 168.42], ["M9", 767.28, 168.42], ["M9", 855.68, 168.42],
  ["M9", 860.88, 168.42], ["M9", 866.08, 168.42], ["M9", 954.48, 168.42], ["M9", 959.68, 168.42],
  ["M9", 964.88, 168.42], ["M9", 1053.28, 168.42], ["M9", 1058.48, 168.42], ["M9", 1063.68, 168.42],
  ["M9", 1157.28, 168.42], ["M9", 1162.48, 168.42], ["M9", 1256.08, 168.42], ["M9", 1261.28, 168.42],
  ["M9", 1266.48, 168.42], ["M9", 1354.88, 168.42], ["M9", 1360.08, 168.42], ["M9", 1365.28, 168.42],
]
sources.VSS = [
  ["M9", 57.48, 18.42], ["M9", 62.68, 18.42], ["M9", 156.28, 18.42], ["M9", 161.48, 18.42],
  ["M9", 166.68, 18.42], ["M9", 255.08, 18.42], ["M9", 260.28, 18.42], ["M9", 265.48, 18.42],
  ["M9", 353.88, 18.42], ["M9", 359.08, 18.42], ["M9", 364.28, 18.42], ["M9", 457.88, 18.42],
  ["M9", 463.08, 18.42], ["M9", 556.68, 18.42], ["M9", 561.88, 18.42], ["M9", 567.08, 18.42],
  ["M9", 655.48, 18.42], ["M9", 660.68, 18.42], ["M9", 665.88, 18.42], ["M9", 754.28, 18.42],
  ["M9", 759.48, 18.42], ["M9", 764.68, 18.42], ["M9", 858.28, 18.42], ["M9", 863.48, 18.42],
  ["M9", 957.08, 18.42], ["M9", 962.28, 18.42], ["M9", 967.48, 18.42], ["M9", 1055.88, 18.42],
  ["M9", 1061.08, 18.42], ["M9", 1066.28, 18.42], ["M9", 1154.68, 18.42], ["M9", 1159.88, 18.42],
  ["M9", 1165.08, 18.42], ["M9", 1253.48, 18.42], ["M9", 1258.68, 18.42], ["M9", 1263.88, 18.42],
  ["M9", 1357.48, 18.42], ["M9", 1362.68, 18.42], ["M9", 5.48, 68.42], ["M9", 10.68, 68.42],
  ["M9", 15.88, 68.42], ["M9", 104.28, 68.42], ["M9", 109.48, 68.42], ["M9", 114.68, 68.42],
  ["M9", 208.28, 68.42], ["M9", 213.48, 68.42], ["M9", 307.08, 68.42], ["M9", 312.28, 68.42],
  ["M9", 317.48, 68.42], ["M9", 405.88, 68.42], ["M9", 411.08, 68.42], ["M9", 416.28, 68.42],
  ["M9", 504.68, 68.42], ["M9", 509.88, 68.42], ["M9", 515.08, 68.42], ["M9", 603.48, 68.42],
  ["M9", 608.68, 68.42], ["M9", 613.88, 68.42], ["M9", 707.48, 68.42], ["M9", 712.68, 68.42],
  ["M9", 806.28, 68.42], ["M9", 811.48, 68.42], ["M9", 816.68, 68.42], ["M9", 905.08, 68.42],
  ["M9", 910.28, 68.42], ["M9", 915.48, 68.42], ["M9", 1003.88, 68.42], ["M9", 1009.08, 68.42],
  ["M9", 1014.28, 68.42], ["M9", 1107.88, 68.42], ["M9", 1113.08, 68.42], ["M9", 1206.68, 68.42],
  ["M9", 1211.88, 68.42], ["M9", 1217.08, 68.42], ["M9", 1305.48, 68.42], ["M9", 1310.68, 68.42],
  ["M9", 1315.88, 68.42], ["M9", 1404.28, 68.42], ["M9", 1409.48, 68.42], ["M9", 1414.68, 68.42],
  ["M9", 57.48, 118.42], ["M9", 62.68, 118.42], ["M9", 156.28, 118.42], ["M9", 161.48, 118.42],
  ["M9", 166.68, 118.42], ["M9", 255.08, 118.42], ["M9", 260.28, 118.42], ["M9", 265.48, 118.42],
  ["M9", 353.88, 118.42], ["M9", 359.08, 118.42], ["M9", 364.28, 118.42], ["M9", 457.88, 118.42],
  ["M9", 463.08, 118.42], ["M9", 556.68, 118.42], ["M9", 561.88, 118.42], ["M9", 567.08, 118.42],
  ["M9", 655.48, 118.42], ["M9", 660.68, 118.42], ["M9", 665.88, 118.42], ["M9", 754.28, 118.42],
  ["M9", 759.48, 118.42], ["M9", 764.68, 118.42], ["M9", 858.28, 118.42], ["M9", 863.48, 118.42],
  ["M9", 957.08, 118.42], ["M9", 962.28, 118.42], ["M9", 967.48, 118.42], ["M9", 1055.88, 118.42],
  ["M9", 1061.08, 118.42], ["M9", 1066.28, 118.42], ["M9", 1154.68, 118.42], ["M9", 1159.88, 118.42],
  ["M9", 1165.08, 118.42], ["M9", 1253.48, 118.42], ["M9", 1258.68, 118.42], ["M9", 1263.88, 118.42],
  ["M9", 1357.48, 118.42], ["M9", 1362.68, 118.42], ["M9", 5.48, 168.42], ["M9", 10.68, 168.42],
  ["M9", 15.88, 168.42], ["M9", 104.28, 168.42], ["M9", 109.48, 168.42], ["M9", 114.68, 168.42],
  ["M9", 208.28, 168.42], ["M9", 213.48, 168.42], ["M9", 307.08, 168.42], ["M9", 312.28, 168.42],
  ["M9", 317.48, 168.42], ["M9", 405.88, 168.42], ["M9", 411.08, 168.42], ["M9", 416.28, 168.42],
  ["M9", 504.68, 168.42], ["M9", 509.88, 168.42], ["M9", 515.08, 168.42], ["M9", 603.48, 168.42],
  ["M9", 608.68, 168.42], ["M9", 613.88, 168.42], ["M9", 707.48, 168.42], ["M9", 712.68, 168.42],
  ["M9", 806.28, 168.42], ["M9", 811.48, 168.42], ["M9", 816.68, 168.42], ["M9", 905.08, 168.42],
  ["M9", 910.28, 168.42], ["M9", 915.48, 168.42], ["M9", 1003.88, 168.42], ["M9", 1009.08, 168.42],
  ["M9", 1014.28, 168.42], ["M9", 1107.88, 168.42], ["M9", 1113.08, 168.42], ["M9", 1206.68, 168.42],
  ["M9", 1211.88, 168.42], ["M9", 1217.08, 168.42], ["M9", 1305.48, 168.42], ["M9", 1310.68, 168.42],
  ["M9", 1315.88, 168.42], ["M9", 1404.28, 168.42], ["M9", 1409.48, 168.42], ["M9", 1414.68, 168.42],
]
