include = "signoff/kapiti_rde.limits.toml"
design = "design.json"

[files]
synth = "build/kapiti_rde/synth/kapiti_rde.v"
def = "build/kapiti_rde/final.def"
gds = "build/kapiti_rde/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kapiti_rde/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kapiti_rde/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kapiti_rde/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kapiti_rde/mbist.sdc"]

[[timing.port]]
name = ["out0_tready", "out1_tready", "out2_tready", "out3_tready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["in0_tready", "in1_tready", "in2_tready", "in3_tready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The grade is a drop-in for release 1.2: die, rows and pins (shapes, layers,
# supply pins) and pin order stay release 1.2's, as its boundary view holds
# them (scripts/boundary_view.py).
[frozen]
start = "signoff/boundary/kapiti_rde.def"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "kapiti_port"
lef = "build/kapiti_port/kapiti_port.lef"
gds = "build/kapiti_port/final.gds"
lib = { slow = "build/kapiti_port/kapiti_port_SS.lib", typical = "build/kapiti_port/kapiti_port_TT.lib", fast = "build/kapiti_port/kapiti_port_FF.lib" }
report = "build/signoff/kapiti_port/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after placement; the RTL ties the top's scan outputs low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*.rst_n"]
modes = ["func", "mbist"]
reason = "each partition synchronizes its own reset behind its rst_n pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass the tester's resets straight to the logic"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_sync.stage*"]
modes = ["mbist"]
reason = "the BIST start, through the same two-flop synchronizer as in each partition"

[[crossing]]
scheme = "other"
from = ["mbist_en"]
modes = ["mbist"]
reason = "stops the credits and the register port's engine as BIST starts; mbist_en rises only while every in<p>_tvalid and out<p>_tvalid is low and no register access is in flight, and BIST ends with rst_n low, which clears what these registers hold before mbist_en falls"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func", "mbist"]
reason = "the scan inputs have no setup check in these modes: they reach only SI pins (make check-scan-inputs), and with scan_en held low no flop takes SI; the tester changes them only in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "the register port's request, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.engine_busy", "u_regport.engine_done"]
reason = "the core side's busy and done, back into the register domain"

[[crossing]]
scheme = "other"
from = ["u_regport.held_wdata", "u_regport.held_addr"]
to = ["scan_out*"]
modes = ["func", "mbist"]
reason = "some of the top's scan chains end on register-port flops (held_wdata, held_addr), which of them follows the placement; with scan_en low a scan output carries no defined value and nothing samples it"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_addr", "u_regport.held_wdata"]
reason = "held while the request is high, and read by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_decode.access_rdata"]
reason = "held while the core side's done is high, and read by the register domain only once the synchronized done is seen"

[power]
# The specification assumes 4 mW per SRAM in functional mode at 850 MHz, which
# scales with the clock to 4.71 mW at 1 GHz. The SRAM's Liberty gives 1.31 mW
# per instance at the workload at 1 GHz, so 3.40 mW is added.
macro_mw.fakeram_256x64 = 3.40
workload = "test=workload,period_ns=1.0"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
