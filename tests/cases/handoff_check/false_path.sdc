# ------------------------------------------------------------------------------
# false_path.sdc    One register's data pin taken out of timing
# ------------------------------------------------------------------------------

# Failing case of the view check: appended to the views' constraints only, it
# must show as one timed endpoint less and one excepted endpoint more
set_false_path -to [lindex [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"] 0]
