# Kapiti-RDE port partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the estimate of 26,000 cells
cells = 52000

[limits]
# the SRAM has a typical timing view only, and the kit's cells are 1.35 to
# 1.42 times slower at SS than at TT, so its arcs are derated by as much
typical_view_derate_percent = 40
# 3% at 1.25 times peak power is 2.4% at measured power, shared 0.5% here and 1.9% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
# 1 GHz speed grade
name = ["core"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["capture"]
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# outline at RTL freeze: standard cells at their scan twins' area and the
# eight SRAMs over 53% utilization, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 24700
