# ------------------------------------------------------------------------------
# ecrx_top.limits.toml    Specification limits of the top level
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

# corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks
[timing]
max_slew_ns = 0.110

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9645
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.029]

# PHY lanes
[[timing.port]]
name     = "phy*"
modes    = ["func"]
input_ns = [0.0, 0.390]

# ISP streams
[[timing.port]]
name     = "isp*_ready"
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = "isp*"
modes     = ["func"]
output_ns = [0.0, 0.480]

# APB and interrupt
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 4.0]

# layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# static drop, this level's share of 2%
[limits]
ir_drop_pct = 0.8

# decoder throughput
[[goal]]
figure = "bench_decode_interval"
max    = 85

# outline from the partition row, three times as wide as tall
[[goal]]
figure = "die_area_um2"
max    = 141500
