# Georgette-FBC partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                       # twice the 28,000-cell estimate

[limits]
ir_drop_pct = 0.3                   # 2% at 1.25x power is 1.6% at 1x: 0.3% here, 1.3% at the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]
modes = ["func", "mbist"]

[[timing.clock]]
name = "clk"
period_ns = 40.0                    # one stagger group's shift clock
uncertainty_ns = [0.05, 0.25]
modes = ["shift", "capture"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"             # outline at 62% starting utilization, 1,022.40 x 1,016.82 um, within 1%
max = 1050000
