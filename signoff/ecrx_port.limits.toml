# ------------------------------------------------------------------------------
# ecrx_port.limits.toml    Specification limits of the port partition
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000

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

# layers
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# static drop, this level's share of 2%
[limits]
ir_drop_pct = 1.2

[power]
macro_mw.fakeram7_256x32 = 3.0

# outline at the starting utilization of 52%
[[goal]]
figure = "die_area_um2"
max    = 9900
