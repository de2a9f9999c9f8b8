# ------------------------------------------------------------------------------
# clock_period.sed    Hand-off constraints with clk cut to 900 ps
# ------------------------------------------------------------------------------

s/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period 900.0000 /
