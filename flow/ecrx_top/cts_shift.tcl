# ------------------------------------------------------------------------------
# cts_shift.tcl    Hold and scan-enable repair in the shift mode
# ------------------------------------------------------------------------------

# The clock tree stage repairs the functional mode. This session repairs the
# shift mode on its result, at both corners: hold on the scan inputs and the
# shift paths, and setup on the scan-enable tree.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CTS_ODB)
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# The budgets count from the registers' mean arrival, so the constraints
# follow the parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 5 -digits 1

# An endpoint that repair cannot reach would otherwise hold it for an hour
repair_timing -setup -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN) -skip_buffer_removal \
  -max_iterations 2000 -verbose

source [file join [file dirname [info script]] legalise_prep.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 5 -digits 1

write_db $::env(CTS_ODB)
