include = "signoff/rsi_partition.limits.toml"
name = "rsi_partition_eco1"
design = "designs/rsi_partition_eco1.json"

[files]
synth = "build/eco1/rsi_partition/synth.v"
def = "build/eco1/rsi_partition/final.def"
gds = "build/eco1/rsi_partition/final.gds"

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
model = ["build/eco1/src/tb/fakeram_256x64.sv"]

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
scheme = "qualified"
from = ["u_config.clear_carried"]
reason = "ERRORS clear flag, held beside the configuration value while the request is high and used only at its load"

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

# release 1.0's routed partition: the change only adds cells and reconnects pins
[frozen]
start = "build/rsi_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed partition of release 1.0, whose outline, pins and cells the top's layout holds"

# the change's own targets, derived in the ECO's record: 10 registers and 52 gates, no cell of release 1.0
# removed, moved or resized, and only the nets that the change touches routed again
[[goal]]
figure = "cells_added"
max = 62

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140
