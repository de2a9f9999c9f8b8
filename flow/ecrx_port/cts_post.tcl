# ------------------------------------------------------------------------------
# cts_post.tcl    Banks onto the clock tree, chains by leaf, then repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# Banks
# ==============================================================================

# A bank's clock pin is as heavy as 40 flops
clock_banks $block BUFx12_ASAP7_75t_L

# ==============================================================================
# Scan chains
# ==============================================================================

source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. spares spares_hold.tcl]

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(PORT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

# The gate copies stretch their enable nets across the gated flops, and the
# reordered chains join some flops far apart, so slew is repaired first.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
