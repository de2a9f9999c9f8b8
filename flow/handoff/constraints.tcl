# ------------------------------------------------------------------------------
# constraints.tcl    One mode's constraints, written out for the hand-off
# ------------------------------------------------------------------------------

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# OpenSTA 3.1 turns off the rising arc of the kit's clock gates once their test
# enable is held at 1, and every gated flop then goes untimed in shift. The
# gates' SE pins are held unknown, which keeps the arc while the scan flops
# still see scan_en at 1. The written constraints keep this line.
if {$::env(MODE) eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# The port budgets take the register nearest the mean clock arrival as their
# reference pin, so the mode is read once the wires have their parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The partitions' timing views carry no derate (write_timing_model leaves it
# out), and the mode derates their arcs like every other cell, so the derate
# lines that write_sdc writes apply to them as they do in sign-off
