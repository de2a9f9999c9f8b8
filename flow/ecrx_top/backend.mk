# ------------------------------------------------------------------------------
# backend.mk    ORFS settings of the top from clock tree on
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock tree
# ==============================================================================

# clock_tree.tcl builds the clk spine and register tree. TritonCTS then finds
# only the root on the clk port's net, and builds the stock tree of pclk.
export PRE_CTS_TCL   = $(TOP_DIR)/clock_tree.tcl
export CTS_ARGS      = -clk_nets {clk pclk} -sink_clustering_enable -repair_clock_nets
export POST_CTS_TCL  = $(TOP_DIR)/cts_post.tcl
export TOP_FLOW_SDC  = $(TOP_DIR)/flow.sdc

# Repair runs in POST_CTS_TCL, after the constraints are read on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# Buffer removal in timing repair joined repeated wires back into nets of 100
# to 146 um after the slew repair had split them, and left 10 data pins over
# the slew limit at SS after routing
export SKIP_BUFFER_REMOVAL    = 1

# ==============================================================================
# Routing
# ==============================================================================

# Hold at the fast corner moved by -25 ps from global routing to extraction on
# the partitions' PHY pins in the first routed top. The flow's constraints time
# those pins 15 ps early, the margin adds 12 ps everywhere, and the repair on
# the routed top takes what extraction still moves. A margin of 20 ps on every
# endpoint took over 5,000 buffers and had not converged after 30 minutes.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export TOP_GRT_HOLD_MARGIN  = 12

# The flow's power recovery after repair stops at its own report_power, which
# needs -scene with two corners loaded (STA-0103), so it stays off and the
# SLVT share is not yet brought under its limit
export RECOVER_POWER = 0
