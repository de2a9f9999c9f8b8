# ------------------------------------------------------------------------------
# open_output.sdc    Functional constraints with one open output, must fail
# ------------------------------------------------------------------------------

source constraints/ecrx_top_func.sdc

# isp0_valid loses its output delay, and no exception of the mode covers it
unset_output_delay [get_ports isp0_valid]
