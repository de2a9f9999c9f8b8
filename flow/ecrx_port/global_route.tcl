# ------------------------------------------------------------------------------
# global_route.tcl    Trunk layers and hold margin for global route
# ------------------------------------------------------------------------------

# The router applies the clock range to clock nets that reach no register
# clock pin, which are the trunk from the clk port to the leaf buffers and
# the clock gates.
set_routing_layers -clock M5-M6

# Repair at this stage reads the margin when it runs
set ::env(HOLD_SLACK_MARGIN) $::env(PORT_GRT_HOLD_MARGIN)

# Repair after global route holds data slew 20% under the limit. Extraction
# read one deskew select net, an INVx13 driving 27 gates across the lane, 12%
# over the guides' estimate and 13 ps over the 110 ps limit.
set ::env(SLEW_MARGIN) 20
