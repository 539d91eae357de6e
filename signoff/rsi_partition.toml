include = "signoff/rsi_partition.limits.toml"
design = "designs/rsi_partition.json"

[files]
synth = "build/rsi_partition/synth.v"
def = "build/rsi_partition/final.def"
gds = "build/rsi_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsi_partition/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rsi_partition/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsi_partition/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rsi_partition/bist.sdc"]

# the workload's peak, with every link streaming and every port reading
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# port budgets, derived from the top's in the timing document
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["rf_*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = ["bist_*"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]
load_ff = 10

[[timing.port]]
name = ["srch_req_ready"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["srch_*"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 3

[[timing.port]]
name = ["ring_*", "part_id"]
input_pct = [0, 40]
output_pct = [0, 40]
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_transfer.request"]
reason = "configuration request from the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_transfer.holding"]
reason = "configuration value, held while the request is high and loaded only after the request is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_transfer.acknowledge", "u_config.u_transfer.core_loaded"]
reason = "acknowledge and loaded flag back to the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.errors_gray"]
reason = "error count in Gray code, one bit changes at a time"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock domain"
