# Georgette-FBC top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                       # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.3                   # 2% at 1.25x power is 1.6% at 1x: 1.3% here, 0.3% in each partition

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]
modes = ["func", "shift", "capture", "mbist"]

[[timing.clock]]
name = "reg_clk"
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
modes = ["func", "mbist"]

[[timing.clock]]
name = "tclk_*"
period_ns = 40.0                    # 25 MHz shift and capture, one clock a stagger group
uncertainty_ns = [0.05, 0.25]
modes = ["shift", "capture"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.6]
modes = ["func", "capture", "mbist"]

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 4.0]
modes = ["func", "capture", "mbist"]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
modes = ["func", "capture", "mbist"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "die_area_um2"             # outline at 62% starting utilization, 2,204.64 x 2,358.72 um, within 1%
max = 5250000

[[goal]]
figure = "bench_stream_msps"        # FIGURE stream_msps: slowest stream's sustained TX rate
min = 61.44

[[goal]]
figure = "bench_max_rx_tx_latency_cycles"   # FIGURE rx_tx_latency_cycles
max = 9

[[goal]]
figure = "bench_max_swap_cycles"    # FIGURE swap_cycles: switch strobe to new set active
max = 32
