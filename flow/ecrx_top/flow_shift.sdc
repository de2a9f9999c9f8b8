# ------------------------------------------------------------------------------
# flow_shift.sdc    Top-level shift constraints for implementation
# ------------------------------------------------------------------------------

source constraints/ecrx_top_shift.sdc

# Scan enable
# The shift constraints hold scan_en at 1, which leaves its tree untimed. The
# flow times it from its 6 ns outside budget, and bounds its arrival at the
# partitions' pins to 1.5 ns later, which leaves each partition 2 ns of the
# 10 ns shift cycle for its own tree. Freeing it also times the registers
# behind the clock gates, through which OpenSTA passes no clock edge while
# their SE is held at 1.
unset_case_analysis [get_ports scan_en]
set_max_delay 7500 -from [get_ports scan_en] -to [get_pins u_port*/scan_en]
