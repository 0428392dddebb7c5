include = "signoff/kapiti_port.limits.toml"
design = "designs/kapiti_port.json"

[files]
synth = "build/kapiti_port/synth/kapiti_port.v"
def = "build/kapiti_port/final.def"
gds = "build/kapiti_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kapiti_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kapiti_port/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kapiti_port/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kapiti_port/mbist.sdc"]

[[timing.port]]
name = ["in_tdata*", "in_tkeep*", "in_tlast", "in_tuser*", "in_tvalid", "out_tready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["out_tdata*", "out_tkeep*", "out_tlast", "out_tuser*", "out_tvalid", "in_tready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.530]

# the top's side of the decision and configuration ports (constraints: a share
# of the period less uncertainty each way, from measured arrivals) and of the
# test pins (a quarter period and 400 ps)
[[timing.port]]
name = ["dec_*"]
modes = ["func", "mbist"]
input_ns = [0.025, 0.511]
output_ns = [-0.035, 0.637]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.463]
output_ns = [-0.025, 0.666]

[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The grade is a drop-in for release 1.2: die, rows and pins (shapes, layers,
# supply pins) and pin order stay release 1.2's, as its boundary view holds
# them (scripts/boundary_view.py).
[frozen]
start = "signoff/boundary/kapiti_port.def"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_sync.stage*"]
modes = ["mbist"]
reason = "the BIST start, through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["mbist_en"]
modes = ["mbist"]
reason = "closes the stream ports and stops the credits as BIST starts; mbist_en rises only while in_tvalid and out_tvalid are low and no register access is in flight, and BIST ends with rst_n low, which clears what these registers hold before mbist_en falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer passes the tester's reset straight to the logic"

[power]
# The specification assumes 4 mW per SRAM in functional mode at 850 MHz, which
# scales with the clock to 4.71 mW at 1 GHz. The SRAM's Liberty gives 1.31 mW
# per instance at the workload at 1 GHz, so 3.40 mW is added.
macro_mw.fakeram_256x64 = 3.40
workload = "test=workload,period_ns=1.0"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
