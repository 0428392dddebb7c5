# Kapiti-RDE top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 12,000 cells
cells = 24000

[limits]
# the SRAM has a typical timing view only, and the kit's cells are 1.35 to
# 1.42 times slower at SS than at TT, so its arcs are derated by as much
typical_view_derate_percent = 40
# 3% at 1.25 times peak power is 2.4% at measured power, shared 1.9% here and 0.5% in each partition
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
# 1 GHz speed grade
name = ["core"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# the register port's setup uncertainty is not given; the core figure stands in
[[timing.clock]]
name = ["reg"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift_*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["capture"]
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# north streams
[[timing.port]]
name = ["in0_t*", "in1_t*", "in2_t*", "in3_t*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]

# south streams
[[timing.port]]
name = ["out0_t*", "out1_t*", "out2_t*", "out3_t*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one segment in and one out per cycle on every port
[[goal]]
figure = "bench_segment_cycles"
max = 1.0

# one decision every 5 cycles on every port
[[goal]]
figure = "bench_decision_cycles"
max = 5.0

# first segment in to first segment out of a passed packet, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline at RTL freeze: four partitions at 53% utilization, channels of at
# most 12 um, the centre region, the south corridor and the north band
[[goal]]
figure = "die_area_um2"
max = 146800
