# ------------------------------------------------------------------------------
# views.tcl    Timing view of a routed level at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# The views' constraints have no input drivers, which write_timing_model
# would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model gives each input one scalar setup and hold value, at the
# input transition that the constraints set, which is none here. An input that
# enters through hold buffers then reads 20 ps less setup need than it has at
# a 60 ps transition. The slow view is written at VIEW_INPUT_SLEW, so that
# setup into the block is not optimistic below it; the fast view keeps an
# ideal input, at which the hold need is highest.
if {[info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  puts "views: input transition $::env(VIEW_INPUT_SLEW) ps on [llength $data_inputs] inputs, none on $clock_ports"
  set_input_transition $::env(VIEW_INPUT_SLEW) $data_inputs
}

# The model carries the tree's own latency, and none from outside
set_clock_latency -source 0 [all_clocks]
set cell $::env(VIEW_CELL)
write_timing_model -library_name ${cell}_$::env(CORNER) -cell_name $cell $::env(VIEW_LIB)
