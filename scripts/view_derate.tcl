# ------------------------------------------------------------------------------
# view_derate.tcl    Timing model of a small case, with or without derates
# ------------------------------------------------------------------------------
# Run by sta from the project's root. The top's constraints derate the
# partition views' arcs because write_timing_model leaves the derates out;
# scripts/view_derate.py compares the two models that this writes.

foreach lib $::env(VIEW_DERATE_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/view_derate/case.v
link_design view_derate_case
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 10 [get_ports q]
if {$::env(VIEW_DERATE_APPLY)} {
  source build/tech/derate.tcl
}
report_checks -to q -unconstrained -digits 3 -format end
write_timing_model -library_name view_derate -cell_name view_derate_case $::env(VIEW_DERATE_OUT)
