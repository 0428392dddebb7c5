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
# bump feed points, written by scripts/bump_sources.py (make bump-sources) from the top's grid:
# 16 um pads, points 2 um apart along the M9 strap under each
sources.VDD = [
  ["M9", 38.580, 11.830], ["M9", 38.580, 13.830], ["M9", 38.580, 15.830], ["M9", 38.580, 17.830], ["M9", 38.580, 19.830], ["M9", 38.580, 21.830], ["M9", 38.580, 23.830], ["M9", 38.580, 25.830], ["M9", 38.580, 27.830],
  ["M9", 88.580, 11.830], ["M9", 88.580, 13.830], ["M9", 88.580, 15.830], ["M9", 88.580, 17.830], ["M9", 88.580, 19.830], ["M9", 88.580, 21.830], ["M9", 88.580, 23.830], ["M9", 88.580, 25.830], ["M9", 88.580, 27.830],
  ["M9", 138.580, 11.830], ["M9", 138.580, 13.830], ["M9", 138.580, 15.830], ["M9", 138.580, 17.830], ["M9", 138.580, 19.830], ["M9", 138.580, 21.830], ["M9", 138.580, 23.830], ["M9", 138.580, 25.830], ["M9", 138.580, 27.830],
  ["M9", 188.580, 11.830], ["M9", 188.580, 13.830], ["M9", 188.580, 15.830], ["M9", 188.580, 17.830], ["M9", 188.580, 19.830], ["M9", 188.580, 21.830], ["M9", 188.580, 23.830], ["M9", 188.580, 25.830], ["M9", 188.580, 27.830],
  ["M9", 238.580, 11.830], ["M9", 238.580, 13.830], ["M9", 238.580, 15.830], ["M9", 238.580, 17.830], ["M9", 238.580, 19.830], ["M9", 238.580, 21.830], ["M9", 238.580, 23.830], ["M9", 238.580, 25.830], ["M9", 238.580, 27.830],
  ["M9", 288.580, 11.830], ["M9", 288.580, 13.830], ["M9", 288.580, 15.830], ["M9", 288.580, 17.830], ["M9", 288.580, 19.830], ["M9", 288.580, 21.830], ["M9", 288.580, 23.830], ["M9", 288.580, 25.830], ["M9", 288.580, 27.830],
  ["M9", 338.580, 11.830], ["M9", 338.580, 13.830], ["M9", 338.580, 15.830], ["M9", 338.580, 17.830], ["M9", 338.580, 19.830], ["M9", 338.580, 21.830], ["M9", 338.580, 23.830], ["M9", 338.580, 25.830], ["M9", 338.580, 27.830],
  ["M9", 388.580, 11.830], ["M9", 388.580, 13.830], ["M9", 388.580, 15.830], ["M9", 388.580, 17.830], ["M9", 388.580, 19.830], ["M9", 388.580, 21.830], ["M9", 388.580, 23.830], ["M9", 388.580, 25.830], ["M9", 388.580, 27.830],
  ["M9", 438.580, 11.830], ["M9", 438.580, 13.830], ["M9", 438.580, 15.830], ["M9", 438.580, 17.830], ["M9", 438.580, 19.830], ["M9", 438.580, 21.830], ["M9", 438.580, 23.830], ["M9", 438.580, 25.830], ["M9", 438.580, 27.830],
  ["M9", 488.580, 11.830], ["M9", 488.580, 13.830], ["M9", 488.580, 15.830], ["M9", 488.580, 17.830], ["M9", 488.580, 19.830], ["M9", 488.580, 21.830], ["M9", 488.580, 23.830], ["M9", 488.580, 25.830], ["M9", 488.580, 27.830],
  ["M9", 538.580, 11.830], ["M9", 538.580, 13.830], ["M9", 538.580, 15.830], ["M9", 538.580, 17.830], ["M9", 538.580, 19.830], ["M9", 538.580, 21.830], ["M9", 538.580, 23.830], ["M9", 538.580, 25.830], ["M9", 538.580, 27.830],
  ["M9", 588.580, 11.830], ["M9", 588.580, 13.830], ["M9", 588.580, 15.830], ["M9", 588.580, 17.830], ["M9", 588.580, 19.830], ["M9", 588.580, 21.830], ["M9", 588.580, 23.830], ["M9", 588.580, 25.830], ["M9", 588.580, 27.830],
  ["M9", 638.580, 11.830], ["M9", 638.580, 13.830], ["M9", 638.580, 15.830], ["M9", 638.580, 17.830], ["M9", 638.580, 19.830], ["M9", 638.580, 21.830], ["M9", 638.580, 23.830], ["M9", 638.580, 25.830], ["M9", 638.580, 27.830],
  ["M9", 688.580, 11.830], ["M9", 688.580, 13.830], ["M9", 688.580, 15.830], ["M9", 688.580, 17.830], ["M9", 688.580, 19.830], ["M9", 688.580, 21.830], ["M9", 688.580, 23.830], ["M9", 688.580, 25.830], ["M9", 688.580, 27.830],
  ["M9", 738.580, 11.830], ["M9", 738.580, 13.830], ["M9", 738.580, 15.830], ["M9", 738.580, 17.830], ["M9", 738.580, 19.830], ["M9", 738.580, 21.830], ["M9", 738.580, 23.830], ["M9", 738.580, 25.830], ["M9", 738.580, 27.830],
  ["M9", 788.580, 11.830], ["M9", 788.580, 13.830], ["M9", 788.580, 15.830], ["M9", 788.580, 17.830], ["M9", 788.580, 19.830], ["M9", 788.580, 21.830], ["M9", 788.580, 23.830], ["M9", 788.580, 25.830], ["M9", 788.580, 27.830],
  ["M9", 38.580, 99.320], ["M9", 38.580, 101.320], ["M9", 38.580, 103.320], ["M9", 38.580, 105.320], ["M9", 38.580, 107.320], ["M9", 38.580, 109.320], ["M9", 38.580, 111.320], ["M9", 38.580, 113.320], ["M9", 38.580, 115.320],
  ["M9", 88.580, 99.320], ["M9", 88.580, 101.320], ["M9", 88.580, 103.320], ["M9", 88.580, 105.320], ["M9", 88.580, 107.320], ["M9", 88.580, 109.320], ["M9", 88.580, 111.320], ["M9", 88.580, 113.320], ["M9", 88.580, 115.320],
  ["M9", 138.580, 99.320], ["M9", 138.580, 101.320], ["M9", 138.580, 103.320], ["M9", 138.580, 105.320], ["M9", 138.580, 107.320], ["M9", 138.580, 109.320], ["M9", 138.580, 111.320], ["M9", 138.580, 113.320], ["M9", 138.580, 115.320],
  ["M9", 188.580, 99.320], ["M9", 188.580, 101.320], ["M9", 188.580, 103.320], ["M9", 188.580, 105.320], ["M9", 188.580, 107.320], ["M9", 188.580, 109.320], ["M9", 188.580, 111.320], ["M9", 188.580, 113.320], ["M9", 188.580, 115.320],
  ["M9", 238.580, 99.320], ["M9", 238.580, 101.320], ["M9", 238.580, 103.320], ["M9", 238.580, 105.320], ["M9", 238.580, 107.320], ["M9", 238.580, 109.320], ["M9", 238.580, 111.320], ["M9", 238.580, 113.320], ["M9", 238.580, 115.320],
  ["M9", 288.580, 99.320], ["M9", 288.580, 101.320], ["M9", 288.580, 103.320], ["M9", 288.580, 105.320], ["M9", 288.580, 107.320], ["M9", 288.580, 109.320], ["M9", 288.580, 111.320], ["M9", 288.580, 113.320], ["M9", 288.580, 115.320],
  ["M9", 338.580, 99.320], ["M9", 338.580, 101.320], ["M9", 338.580, 103.320], ["M9", 338.580, 105.320], ["M9", 338.580, 107.320], ["M9", 338.580, 109.320], ["M9", 338.580, 111.320], ["M9", 338.580, 113.320], ["M9", 338.580, 115.320],
  ["M9", 388.580, 99.320], ["M9", 388.580, 101.320], ["M9", 388.580, 103.320], ["M9", 388.580, 105.320], ["M9", 388.580, 107.320], ["M9", 388.580, 109.320], ["M9", 388.580, 111.320], ["M9", 388.580, 113.320], ["M9", 388.580, 115.320],
  ["M9", 438.580, 99.320], ["M9", 438.580, 101.320], ["M9", 438.580, 103.320], ["M9", 438.580, 105.320], ["M9", 438.580, 107.320], ["M9", 438.580, 109.320], ["M9", 438.580, 111.320], ["M9", 438.580, 113.320], ["M9", 438.580, 115.320],
  ["M9", 488.580, 99.320], ["M9", 488.580, 101.320], ["M9", 488.580, 103.320], ["M9", 488.580, 105.320], ["M9", 488.580, 107.320], ["M9", 488.580, 109.320], ["M9", 488.580, 111.320], ["M9", 488.580, 113.320], ["M9", 488.580, 115.320],
  ["M9", 538.580, 99.320], ["M9", 538.580, 101.320], ["M9", 538.580, 103.320], ["M9", 538.580, 105.320], ["M9", 538.580, 107.320], ["M9", 538.580, 109.320], ["M9", 538.580, 111.320], ["M9", 538.580, 113.320], ["M9", 538.580, 115.320],
  ["M9", 588.580, 99.320], ["M9", 588.580, 101.320], ["M9", 588.580, 103.320], ["M9", 588.580, 105.320], ["M9", 588.580, 107.320], ["M9", 588.580, 109.320], ["M9", 588.580, 111.320], ["M9", 588.580, 113.320], ["M9", 588.580, 115.320],
  ["M9", 638.580, 99.320], ["M9", 638.580, 101.320], ["M9", 638.580, 103.320], ["M9", 638.580, 105.320], ["M9", 638.580, 107.320], ["M9", 638.580, 109.320], ["M9", 638.580, 111.320], ["M9", 638.580, 113.320], ["M9", 638.580, 115.320],
  ["M9", 688.580, 99.320], ["M9", 688.580, 101.320], ["M9", 688.580, 103.320], ["M9", 688.580, 105.320], ["M9", 688.580, 107.320], ["M9", 688.580, 109.320], ["M9", 688.580, 111.320], ["M9", 688.580, 113.320], ["M9", 688.580, 115.320],
  ["M9", 738.580, 99.320], ["M9", 738.580, 101.320], ["M9", 738.580, 103.320], ["M9", 738.580, 105.320], ["M9", 738.580, 107.320], ["M9", 738.580, 109.320], ["M9", 738.580, 111.320], ["M9", 738.580, 113.320], ["M9", 738.580, 115.320],
  ["M9", 788.580, 99.320], ["M9", 788.580, 101.320], ["M9", 788.580, 103.320], ["M9", 788.580, 105.320], ["M9", 788.580, 107.320], ["M9", 788.580, 109.320], ["M9", 788.580, 111.320], ["M9", 788.580, 113.320], ["M9", 788.580, 115.320],
]
sources.VSS = [
  ["M9", 13.580, 55.575], ["M9", 13.580, 57.575], ["M9", 13.580, 59.575], ["M9", 13.580, 61.575], ["M9", 13.580, 63.575], ["M9", 13.580, 65.575], ["M9", 13.580, 67.575], ["M9", 13.580, 69.575], ["M9", 13.580, 71.575],
  ["M9", 63.580, 55.575], ["M9", 63.580, 57.575], ["M9", 63.580, 59.575], ["M9", 63.580, 61.575], ["M9", 63.580, 63.575], ["M9", 63.580, 65.575], ["M9", 63.580, 67.575], ["M9", 63.580, 69.575], ["M9", 63.580, 71.575],
  ["M9", 113.580, 55.575], ["M9", 113.580, 57.575], ["M9", 113.580, 59.575], ["M9", 113.580, 61.575], ["M9", 113.580, 63.575], ["M9", 113.580, 65.575], ["M9", 113.580, 67.575], ["M9", 113.580, 69.575], ["M9", 113.580, 71.575],
  ["M9", 163.580, 55.575], ["M9", 163.580, 57.575], ["M9", 163.580, 59.575], ["M9", 163.580, 61.575], ["M9", 163.580, 63.575], ["M9", 163.580, 65.575], ["M9", 163.580, 67.575], ["M9", 163.580, 69.575], ["M9", 163.580, 71.575],
  ["M9", 213.580, 55.575], ["M9", 213.580, 57.575], ["M9", 213.580, 59.575], ["M9", 213.580, 61.575], ["M9", 213.580, 63.575], ["M9", 213.580, 65.575], ["M9", 213.580, 67.575], ["M9", 213.580, 69.575], ["M9", 213.580, 71.575],
  ["M9", 263.580, 55.575], ["M9", 263.580, 57.575], ["M9", 263.580, 59.575], ["M9", 263.580, 61.575], ["M9", 263.580, 63.575], ["M9", 263.580, 65.575], ["M9", 263.580, 67.575], ["M9", 263.580, 69.575], ["M9", 263.580, 71.575],
  ["M9", 313.580, 55.575], ["M9", 313.580, 57.575], ["M9", 313.580, 59.575], ["M9", 313.580, 61.575], ["M9", 313.580, 63.575], ["M9", 313.580, 65.575], ["M9", 313.580, 67.575], ["M9", 313.580, 69.575], ["M9", 313.580, 71.575],
  ["M9", 363.580, 55.575], ["M9", 363.580, 57.575], ["M9", 363.580, 59.575], ["M9", 363.580, 61.575], ["M9", 363.580, 63.575], ["M9", 363.580, 65.575], ["M9", 363.580, 67.575], ["M9", 363.580, 69.575], ["M9", 363.580, 71.575],
  ["M9", 413.580, 55.575], ["M9", 413.580, 57.575], ["M9", 413.580, 59.575], ["M9", 413.580, 61.575], ["M9", 413.580, 63.575], ["M9", 413.580, 65.575], ["M9", 413.580, 67.575], ["M9", 413.580, 69.575], ["M9", 413.580, 71.575],
  ["M9", 463.580, 55.575], ["M9", 463.580, 57.575], ["M9", 463.580, 59.575], ["M9", 463.580, 61.575], ["M9", 463.580, 63.575], ["M9", 463.580, 65.575], ["M9", 463.580, 67.575], ["M9", 463.580, 69.575], ["M9", 463.580, 71.575],
  ["M9", 513.580, 55.575], ["M9", 513.580, 57.575], ["M9", 513.580, 59.575], ["M9", 513.580, 61.575], ["M9", 513.580, 63.575], ["M9", 513.580, 65.575], ["M9", 513.580, 67.575], ["M9", 513.580, 69.575], ["M9", 513.580, 71.575],
  ["M9", 563.580, 55.575], ["M9", 563.580, 57.575], ["M9", 563.580, 59.575], ["M9", 563.580, 61.575], ["M9", 563.580, 63.575], ["M9", 563.580, 65.575], ["M9", 563.580, 67.575], ["M9", 563.580, 69.575], ["M9", 563.580, 71.575],
  ["M9", 613.580, 55.575], ["M9", 613.580, 57.575], ["M9", 613.580, 59.575], ["M9", 613.580, 61.575], ["M9", 613.580, 63.575], ["M9", 613.580, 65.575], ["M9", 613.580, 67.575], ["M9", 613.580, 69.575], ["M9", 613.580, 71.575],
  ["M9", 663.580, 55.575], ["M9", 663.580, 57.575], ["M9", 663.580, 59.575], ["M9", 663.580, 61.575], ["M9", 663.580, 63.575], ["M9", 663.580, 65.575], ["M9", 663.580, 67.575], ["M9", 663.580, 69.575], ["M9", 663.580, 71.575],
  ["M9", 713.580, 55.575], ["M9", 713.580, 57.575], ["M9", 713.580, 59.575], ["M9", 713.580, 61.575], ["M9", 713.580, 63.575], ["M9", 713.580, 65.575], ["M9", 713.580, 67.575], ["M9", 713.580, 69.575], ["M9", 713.580, 71.575],
  ["M9", 763.580, 55.575], ["M9", 763.580, 57.575], ["M9", 763.580, 59.575], ["M9", 763.580, 61.575], ["M9", 763.580, 63.575], ["M9", 763.580, 65.575], ["M9", 763.580, 67.575], ["M9", 763.580, 69.575], ["M9", 763.580, 71.575],
  ["M9", 813.580, 55.575], ["M9", 813.580, 57.575], ["M9", 813.580, 59.575], ["M9", 813.580, 61.575], ["M9", 813.580, 63.575], ["M9", 813.580, 65.575], ["M9", 813.580, 67.575], ["M9", 813.580, 69.575], ["M9", 813.580, 71.575],
  ["M9", 13.580, 143.065], ["M9", 13.580, 145.065], ["M9", 13.580, 147.065], ["M9", 13.580, 149.065], ["M9", 13.580, 151.065], ["M9", 13.580, 153.065], ["M9", 13.580, 155.065], ["M9", 13.580, 157.065], ["M9", 13.580, 159.065],
  ["M9", 63.580, 143.065], ["M9", 63.580, 145.065], ["M9", 63.580, 147.065], ["M9", 63.580, 149.065], ["M9", 63.580, 151.065], ["M9", 63.580, 153.065], ["M9", 63.580, 155.065], ["M9", 63.580, 157.065], ["M9", 63.580, 159.065],
  ["M9", 113.580, 143.065], ["M9", 113.580, 145.065], ["M9", 113.580, 147.065], ["M9", 113.580, 149.065], ["M9", 113.580, 151.065], ["M9", 113.580, 153.065], ["M9", 113.580, 155.065], ["M9", 113.580, 157.065], ["M9", 113.580, 159.065],
  ["M9", 163.580, 143.065], ["M9", 163.580, 145.065], ["M9", 163.580, 147.065], ["M9", 163.580, 149.065], ["M9", 163.580, 151.065], ["M9", 163.580, 153.065], ["M9", 163.580, 155.065], ["M9", 163.580, 157.065], ["M9", 163.580, 159.065],
  ["M9", 213.580, 143.065], ["M9", 213.580, 145.065], ["M9", 213.580, 147.065], ["M9", 213.580, 149.065], ["M9", 213.580, 151.065], ["M9", 213.580, 153.065], ["M9", 213.580, 155.065], ["M9", 213.580, 157.065], ["M9", 213.580, 159.065],
  ["M9", 263.580, 143.065], ["M9", 263.580, 145.065], ["M9", 263.580, 147.065], ["M9", 263.580, 149.065], ["M9", 263.580, 151.065], ["M9", 263.580, 153.065], ["M9", 263.580, 155.065], ["M9", 263.580, 157.065], ["M9", 263.580, 159.065],
  ["M9", 313.580, 143.065], ["M9", 313.580, 145.065], ["M9", 313.580, 147.065], ["M9", 313.580, 149.065], ["M9", 313.580, 151.065], ["M9", 313.580, 153.065], ["M9", 313.580, 155.065], ["M9", 313.580, 157.065], ["M9", 313.580, 159.065],
  ["M9", 363.580, 143.065], ["M9", 363.580, 145.065], ["M9", 363.580, 147.065], ["M9", 363.580, 149.065], ["M9", 363.580, 151.065], ["M9", 363.580, 153.065], ["M9", 363.580, 155.065], ["M9", 363.580, 157.065], ["M9", 363.580, 159.065],
  ["M9", 413.580, 143.065], ["M9", 413.580, 145.065], ["M9", 413.580, 147.065], ["M9", 413.580, 149.065], ["M9", 413.580, 151.065], ["M9", 413.580, 153.065], ["M9", 413.580, 155.065], ["M9", 413.580, 157.065], ["M9", 413.580, 159.065],
  ["M9", 463.580, 143.065], ["M9", 463.580, 145.065], ["M9", 463.580, 147.065], ["M9", 463.580, 149.065], ["M9", 463.580, 151.065], ["M9", 463.580, 153.065], ["M9", 463.580, 155.065], ["M9", 463.580, 157.065], ["M9", 463.580, 159.065],
  ["M9", 513.580, 143.065], ["M9", 513.580, 145.065], ["M9", 513.580, 147.065], ["M9", 513.580, 149.065], ["M9", 513.580, 151.065], ["M9", 513.580, 153.065], ["M9", 513.580, 155.065], ["M9", 513.580, 157.065], ["M9", 513.580, 159.065],
  ["M9", 563.580, 143.065], ["M9", 563.580, 145.065], ["M9", 563.580, 147.065], ["M9", 563.580, 149.065], ["M9", 563.580, 151.065], ["M9", 563.580, 153.065], ["M9", 563.580, 155.065], ["M9", 563.580, 157.065], ["M9", 563.580, 159.065],
  ["M9", 613.580, 143.065], ["M9", 613.580, 145.065], ["M9", 613.580, 147.065], ["M9", 613.580, 149.065], ["M9", 613.580, 151.065], ["M9", 613.580, 153.065], ["M9", 613.580, 155.065], ["M9", 613.580, 157.065], ["M9", 613.580, 159.065],
  ["M9", 663.580, 143.065], ["M9", 663.580, 145.065], ["M9", 663.580, 147.065], ["M9", 663.580, 149.065], ["M9", 663.580, 151.065], ["M9", 663.580, 153.065], ["M9", 663.580, 155.065], ["M9", 663.580, 157.065], ["M9", 663.580, 159.065],
  ["M9", 713.580, 143.065], ["M9", 713.580, 145.065], ["M9", 713.580, 147.065], ["M9", 713.580, 149.065], ["M9", 713.580, 151.065], ["M9", 713.580, 153.065], ["M9", 713.580, 155.065], ["M9", 713.580, 157.065], ["M9", 713.580, 159.065],
  ["M9", 763.580, 143.065], ["M9", 763.580, 145.065], ["M9", 763.580, 147.065], ["M9", 763.580, 149.065], ["M9", 763.580, 151.065], ["M9", 763.580, 153.065], ["M9", 763.580, 155.065], ["M9", 763.580, 157.065], ["M9", 763.580, 159.065],
  ["M9", 813.580, 143.065], ["M9", 813.580, 145.065], ["M9", 813.580, 147.065], ["M9", 813.580, 149.065], ["M9", 813.580, 151.065], ["M9", 813.580, 153.065], ["M9", 813.580, 155.065], ["M9", 813.580, 157.065], ["M9", 813.580, 159.065],
]
