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
lef = "build/rsi_partition/views/rsi_partition.lef"
gds = "build/rsi_partition/final.gds"
lib = { slow = "build/rsi_partition/views/rsi_partition_slow.lib", typical = "build/rsi_partition/views/rsi_partition_typical.lib", fast = "build/rsi_partition/views/rsi_partition_fast.lib" }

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
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_part*.scan_in"]
reason = "scan entry of a partition chain, which starts with a lockup latch; the partition's scan flip-flops take it only in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout"

[[inserted]]
hold = { "u_part*/scan_in" = 0 }
stage = "layout"
reason = "the stitch feeds each partition's scan_in from the last flop of a top segment, not from the top's scan_in port; with scan_en at 0 no register of the partition reads that pin, which the scan-path check proves on the final netlists"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock domain or enters a partition"

[power]
# the workload's peak, with every link streaming and every port reading
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# bumps of 16 um on a 50 um grid centred on the die, VDD and VSS alternating,
# each fed at every M9 strap of its net under it
sources.VDD = [
  ["M9", 4.68, 15.45], ["M9", 9.88, 15.45], ["M9", 15.08, 15.45], ["M9", 103.48, 15.45],
  ["M9", 108.68, 15.45], ["M9", 113.88, 15.45], ["M9", 202.28, 15.45], ["M9", 207.48, 15.45],
  ["M9", 212.68, 15.45], ["M9", 301.08, 15.45], ["M9", 306.28, 15.45], ["M9", 311.48, 15.45],
  ["M9", 405.08, 15.45], ["M9", 410.28, 15.45], ["M9", 415.48, 15.45], ["M9", 503.88, 15.45],
  ["M9", 509.08, 15.45], ["M9", 514.28, 15.45], ["M9", 602.68, 15.45], ["M9", 607.88, 15.45],
  ["M9", 613.08, 15.45], ["M9", 701.48, 15.45], ["M9", 706.68, 15.45], ["M9", 711.88, 15.45],
  ["M9", 800.28, 15.45], ["M9", 805.48, 15.45], ["M9", 810.68, 15.45], ["M9", 815.88, 15.45],
  ["M9", 904.28, 15.45], ["M9", 909.48, 15.45], ["M9", 914.68, 15.45], ["M9", 1003.08, 15.45],
  ["M9", 1008.28, 15.45], ["M9", 1013.48, 15.45], ["M9", 1101.88, 15.45], ["M9", 1107.08, 15.45],
  ["M9", 1112.28, 15.45], ["M9", 1200.68, 15.45], ["M9", 1205.88, 15.45], ["M9", 1211.08, 15.45],
  ["M9", 1304.68, 15.45], ["M9", 1309.88, 15.45], ["M9", 1315.08, 15.45], ["M9", 51.48, 65.45],
  ["M9", 56.68, 65.45], ["M9", 61.88, 65.45], ["M9", 150.28, 65.45], ["M9", 155.48, 65.45],
  ["M9", 160.68, 65.45], ["M9", 165.88, 65.45], ["M9", 254.28, 65.45], ["M9", 259.48, 65.45],
  ["M9", 264.68, 65.45], ["M9", 353.08, 65.45], ["M9", 358.28, 65.45], ["M9", 363.48, 65.45],
  ["M9", 451.88, 65.45], ["M9", 457.08, 65.45], ["M9", 462.28, 65.45], ["M9", 550.68, 65.45],
  ["M9", 555.88, 65.45], ["M9", 561.08, 65.45], ["M9", 654.68, 65.45], ["M9", 659.88, 65.45],
  ["M9", 665.08, 65.45], ["M9", 753.48, 65.45], ["M9", 758.68, 65.45], ["M9", 763.88, 65.45],
  ["M9", 852.28, 65.45], ["M9", 857.48, 65.45], ["M9", 862.68, 65.45], ["M9", 951.08, 65.45],
  ["M9", 956.28, 65.45], ["M9", 961.48, 65.45], ["M9", 1055.08, 65.45], ["M9", 1060.28, 65.45],
  ["M9", 1065.48, 65.45], ["M9", 1153.88, 65.45], ["M9", 1159.08, 65.45], ["M9", 1164.28, 65.45],
  ["M9", 1252.68, 65.45], ["M9", 1257.88, 65.45], ["M9", 1263.08, 65.45], ["M9", 1351.48, 65.45],
  ["M9", 1356.68, 65.45], ["M9", 1361.88, 65.45], ["M9", 4.68, 115.45], ["M9", 9.88, 115.45],
  ["M9", 15.08, 115.45], ["M9", 103.48, 115.45], ["M9", 108.68, 115.45], ["M9", 113.88, 115.45],
  ["M9", 202.28, 115.45], ["M9", 207.48, 115.45], ["M9", 212.68, 115.45], ["M9", 301.08, 115.45],
  ["M9", 306.28, 115.45], ["M9", 311.48, 115.45], ["M9", 405.08, 115.45], ["M9", 410.28, 115.45],
  ["M9", 415.48, 115.45], ["M9", 503.88, 115.45], ["M9", 509.08, 115.45], ["M9", 514.28, 115.45],
  ["M9", 602.68, 115.45], ["M9", 607.88, 115.45], ["M9", 613.08, 115.45], ["M9", 701.48, 115.45],
  ["M9", 706.68, 115.45], ["M9", 711.88, 115.45], ["M9", 800.28, 115.45], ["M9", 805.48, 115.45],
  ["M9", 810.68, 115.45], ["M9", 815.88, 115.45], ["M9", 904.28, 115.45], ["M9", 909.48, 115.45],
  ["M9", 914.68, 115.45], ["M9", 1003.08, 115.45], ["M9", 1008.28, 115.45], ["M9", 1013.48, 115.45],
  ["M9", 1101.88, 115.45], ["M9", 1107.08, 115.45], ["M9", 1112.28, 115.45], ["M9", 1200.68, 115.45],
  ["M9", 1205.88, 115.45], ["M9", 1211.08, 115.45], ["M9", 1304.68, 115.45], ["M9", 1309.88, 115.45],
  ["M9", 1315.08, 115.45], ["M9", 51.48, 165.45], ["M9", 56.68, 165.45], ["M9", 61.88, 165.45],
  ["M9", 150.28, 165.45], ["M9", 155.48, 165.45], ["M9", 160.68, 165.45], ["M9", 165.88, 165.45],
  ["M9", 254.28, 165.45], ["M9", 259.48, 165.45], ["M9", 264.68, 165.45], ["M9", 353.08, 165.45],
  ["M9", 358.28, 165.45], ["M9", 363.48, 165.45], ["M9", 451.88, 165.45], ["M9", 457.08, 165.45],
  ["M9", 462.28, 165.45], ["M9", 550.68, 165.45], ["M9", 555.88, 165.45], ["M9", 561.08, 165.45],
  ["M9", 654.68, 165.45], ["M9", 659.88, 165.45], ["M9", 665.08, 165.45], ["M9", 753.48, 165.45],
  ["M9", 758.68, 165.45], ["M9", 763.88, 165.45], ["M9", 852.28, 165.45], ["M9", 857.48, 165.45],
  ["M9", 862.68, 165.45], ["M9", 951.08, 165.45], ["M9", 956.28, 165.45], ["M9", 961.48, 165.45],
  ["M9", 1055.08, 165.45], ["M9", 1060.28, 165.45], ["M9", 1065.48, 165.45], ["M9", 1153.88, 165.45],
  ["M9", 1159.08, 165.45], ["M9", 1164.28, 165.45], ["M9", 1252.68, 165.45], ["M9", 1257.88, 165.45],
  ["M9", 1263.08, 165.45], ["M9", 1351.48, 165.45], ["M9", 1356.68, 165.45], ["M9", 1361.88, 165.45],
]
sources.VSS = [
  ["M9", 54.08, 15.45], ["M9", 59.28, 15.45], ["M9", 64.48, 15.45], ["M9", 152.88, 15.45],
  ["M9", 158.08, 15.45], ["M9", 163.28, 15.45], ["M9", 251.68, 15.45], ["M9", 256.88, 15.45],
  ["M9", 262.08, 15.45], ["M9", 350.48, 15.45], ["M9", 355.68, 15.45], ["M9", 360.88, 15.45],
  ["M9", 454.48, 15.45], ["M9", 459.68, 15.45], ["M9", 464.88, 15.45], ["M9", 553.28, 15.45],
  ["M9", 558.48, 15.45], ["M9", 563.68, 15.45], ["M9", 652.08, 15.45], ["M9", 657.28, 15.45],
  ["M9", 662.48, 15.45], ["M9", 750.88, 15.45], ["M9", 756.08, 15.45], ["M9", 761.28, 15.45],
  ["M9", 854.88, 15.45], ["M9", 860.08, 15.45], ["M9", 865.28, 15.45], ["M9", 953.68, 15.45],
  ["M9", 958.88, 15.45], ["M9", 964.08, 15.45], ["M9", 1052.48, 15.45], ["M9", 1057.68, 15.45],
  ["M9", 1062.88, 15.45], ["M9", 1151.28, 15.45], ["M9", 1156.48, 15.45], ["M9", 1161.68, 15.45],
  ["M9", 1250.08, 15.45], ["M9", 1255.28, 15.45], ["M9", 1260.48, 15.45], ["M9", 1265.68, 15.45],
  ["M9", 1354.08, 15.45], ["M9", 1359.28, 15.45], ["M9", 1364.48, 15.45], ["M9", 2.08, 65.45],
  ["M9", 7.28, 65.45], ["M9", 12.48, 65.45], ["M9", 100.88, 65.45], ["M9", 106.08, 65.45],
  ["M9", 111.28, 65.45], ["M9", 204.88, 65.45], ["M9", 210.08, 65.45], ["M9", 215.28, 65.45],
  ["M9", 303.68, 65.45], ["M9", 308.88, 65.45], ["M9", 314.08, 65.45], ["M9", 402.48, 65.45],
  ["M9", 407.68, 65.45], ["M9", 412.88, 65.45], ["M9", 501.28, 65.45], ["M9", 506.48, 65.45],
  ["M9", 511.68, 65.45], ["M9", 600.08, 65.45], ["M9", 605.28, 65.45], ["M9", 610.48, 65.45],
  ["M9", 615.68, 65.45], ["M9", 704.08, 65.45], ["M9", 709.28, 65.45], ["M9", 714.48, 65.45],
  ["M9", 802.88, 65.45], ["M9", 808.08, 65.45], ["M9", 813.28, 65.45], ["M9", 901.68, 65.45],
  ["M9", 906.88, 65.45], ["M9", 912.08, 65.45], ["M9", 1000.48, 65.45], ["M9", 1005.68, 65.45],
  ["M9", 1010.88, 65.45], ["M9", 1104.48, 65.45], ["M9", 1109.68, 65.45], ["M9", 1114.88, 65.45],
  ["M9", 1203.28, 65.45], ["M9", 1208.48, 65.45], ["M9", 1213.68, 65.45], ["M9", 1302.08, 65.45],
  ["M9", 1307.28, 65.45], ["M9", 1312.48, 65.45], ["M9", 54.08, 115.45], ["M9", 59.28, 115.45],
  ["M9", 64.48, 115.45], ["M9", 152.88, 115.45], ["M9", 158.08, 115.45], ["M9", 163.28, 115.45],
  ["M9", 251.68, 115.45], ["M9", 256.88, 115.45], ["M9", 262.08, 115.45], ["M9", 350.48, 115.45],
  ["M9", 355.68, 115.45], ["M9", 360.88, 115.45], ["M9", 454.48, 115.45], ["M9", 459.68, 115.45],
  ["M9", 464.88, 115.45], ["M9", 553.28, 115.45], ["M9", 558.48, 115.45], ["M9", 563.68, 115.45],
  ["M9", 652.08, 115.45], ["M9", 657.28, 115.45], ["M9", 662.48, 115.45], ["M9", 750.88, 115.45],
  ["M9", 756.08, 115.45], ["M9", 761.28, 115.45], ["M9", 854.88, 115.45], ["M9", 860.08, 115.45],
  ["M9", 865.28, 115.45], ["M9", 953.68, 115.45], ["M9", 958.88, 115.45], ["M9", 964.08, 115.45],
  ["M9", 1052.48, 115.45], ["M9", 1057.68, 115.45], ["M9", 1062.88, 115.45], ["M9", 1151.28, 115.45],
  ["M9", 1156.48, 115.45], ["M9", 1161.68, 115.45], ["M9", 1250.08, 115.45], ["M9", 1255.28, 115.45],
  ["M9", 1260.48, 115.45], ["M9", 1265.68, 115.45], ["M9", 1354.08, 115.45], ["M9", 1359.28, 115.45],
  ["M9", 1364.48, 115.45], ["M9", 2.08, 165.45], ["M9", 7.28, 165.45], ["M9", 12.48, 165.45],
  ["M9", 100.88, 165.45], ["M9", 106.08, 165.45], ["M9", 111.28, 165.45], ["M9", 204.88, 165.45],
  ["M9", 210.08, 165.45], ["M9", 215.28, 165.45], ["M9", 303.68, 165.45], ["M9", 308.88, 165.45],
  ["M9", 314.08, 165.45], ["M9", 402.48, 165.45], ["M9", 407.68, 165.45], ["M9", 412.88, 165.45],
  ["M9", 501.28, 165.45], ["M9", 506.48, 165.45], ["M9", 511.68, 165.45], ["M9", 600.08, 165.45],
  ["M9", 605.28, 165.45], ["M9", 610.48, 165.45], ["M9", 615.68, 165.45], ["M9", 704.08, 165.45],
  ["M9", 709.28, 165.45], ["M9", 714.48, 165.45], ["M9", 802.88, 165.45], ["M9", 808.08, 165.45],
  ["M9", 813.28, 165.45], ["M9", 901.68, 165.45], ["M9", 906.88, 165.45], ["M9", 912.08, 165.45],
  ["M9", 1000.48, 165.45], ["M9", 1005.68, 165.45], ["M9", 1010.88, 165.45], ["M9", 1104.48, 165.45],
  ["M9", 1109.68, 165.45], ["M9", 1114.88, 165.45], ["M9", 1203.28, 165.45], ["M9", 1208.48, 165.45],
  ["M9", 1213.68, 165.45], ["M9", 1302.08, 165.45], ["M9", 1307.28, 165.45], ["M9", 1312.48, 165.45],
]
