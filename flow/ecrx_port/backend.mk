# ------------------------------------------------------------------------------
# backend.mk    ORFS settings of the partition from clock tree on
# ------------------------------------------------------------------------------

# ==============================================================================
# Threads
# ==============================================================================

# Four threads, the count of the recorded run port-trunk3-final2, since the
# router repeats exactly only at one count. It is set here, where only the
# stages from the clock tree on take it as an input, and it overrides the
# count of config.mk for every stage. Synthesis and placement gave the same
# databases at eight threads and at four.
export NUM_CORES = 4

# ==============================================================================
# Clock tree
# ==============================================================================

# clock_tree.tcl builds the whole tree. TritonCTS is then pointed at the clk
# port's net, which drives only the root buffer, and adds nothing.
export PRE_CTS_TCL  = $(PORT_DIR)/clock_tree.tcl
export CTS_ARGS     = -clk_nets clk
export POST_CTS_TCL = $(PORT_DIR)/cts_post.tcl
export PORT_FLOW_SDC = $(PORT_DIR)/flow.sdc

# Repair runs in POST_CTS_TCL, after the constraints are read on the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# The banks' inputs need 50 ps of hold at every corner, which repair meets as
# any other check. The hold margin is kept for the top's flat timing, where
# paths inside a partition read a few ps worse than alone. At 10 ps it took
# 4,700 hold buffers, most of them on scan shift paths with 0 to 10 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5

# ==============================================================================
# Routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PORT_DIR)/global_route.tcl

# Hold repair at global route takes a wider margin, which the extracted
# parasitics use up. At 5 ps, sign-off's hold after routing was 0.2 ps.
export PORT_GRT_HOLD_MARGIN = 11

# ==============================================================================
# Reports
# ==============================================================================

export SKIP_REPORT_METRICS = 1
