# ------------------------------------------------------------------------------
# open_output.sdc    Functional constraints with one untimed output, must fail
# ------------------------------------------------------------------------------

source constraints/ecrx_top_func.sdc

# The cell that drives isp0_valid has its arcs cut, so the port keeps its
# output delay and gets no clocked arrival, without a false path or a case
# analysis. OpenSTA cannot unset a port delay that has a reference pin, so
# the case cuts the driver instead of removing the delay.
set isp0_valid_driver [get_cells -of_objects [get_pins -of_objects [get_nets isp0_valid] -filter "direction == output"]]
set_disable_timing $isp0_valid_driver
