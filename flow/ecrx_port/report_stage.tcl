# ------------------------------------------------------------------------------
# report_stage.tcl    Timing of one stage at one corner
# ------------------------------------------------------------------------------

# One corner a session, as sign-off times it
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# ==============================================================================
# Parasitics
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
lassign $::env(PARASITICS) kind file
switch $kind {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routes {
    if {![grt::have_routes]} {
      error "report_stage: $::env(STAGE_ODB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $file
  }
  default {
    error "report_stage: unknown parasitics $kind"
  }
}

# The port budgets are measured from the register nearest the clock's mean
# arrival, so the constraints are read once the wires have their parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Slack
# ==============================================================================

set corner $::env(CORNER)
puts [format "%s setup_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "%s setup_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "%s hold_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "%s hold_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "%s max_slew_violations %d" $corner [sta::max_slew_violation_count]]
puts [format "%s max_cap_violations %d" $corner [sta::max_capacitance_violation_count]]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1
report_clock_latency -clocks clk -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# ==============================================================================
# Cells
# ==============================================================================

set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "%s cells %d" $corner $cells]
puts [format "%s cell_area_um2 %.1f" $corner $area]

# ==============================================================================
# Scan enable tree
# ==============================================================================

# Latest arrival at a scan enable pin after the port buffer's input, with the
# mode's constant taken off. It comes last, since it leaves the mode changed.
# Arrivals read straight after the change can be stale, so a full slack
# search runs first.
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
set port_pins [get_pins -of_objects [get_nets scan_en]]
if {[llength $port_pins] != 1} {
  error "report_stage: the scan_en port's net reaches [llength $port_pins] pins, not one buffer"
}
proc latest_arrival {pin} {
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {abs($arrival) > 1e6} {
    error "report_stage: [get_full_name $pin] has no arrival from scan_en"
  }
  return $arrival
}
set start [latest_arrival [lindex $port_pins 0]]
set latest [tcl::mathfunc::max {*}[lmap pin [get_pins -hierarchical */SE] {latest_arrival $pin}]]
puts [format "%s scan_en_tree_ps %.1f" $corner [expr {$latest - $start}]]
