# ------------------------------------------------------------------------------
# handoff_check.tcl    Timing of a level from its hand-off files
# ------------------------------------------------------------------------------
# Run by sta from the project's root, one mode and one corner a session.

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "handoff_check: missing file '$path'"
  }
}

# Pins and ports on the net of a driver, the driver left out. An output that
# the netlist leaves open has no net at all.
proc load_count {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "handoff_check: no driver named $name"
  }
  if {[llength $net] != 1 || [catch {get_full_name $net} net_name] || $net_name in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

set cell    $::env(CHECK_CELL)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)
foreach path [concat $::env(CHECK_LIBS) [list $netlist $spef $sdc]] {
  need_file $path
}

# ==============================================================================
# Views
# ==============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design -no_black_boxes $cell]} {
  error "handoff_check: $cell did not link"
}

# The constraints come first, so that the output loads are in place when the
# parasitics are read
read_sdc $sdc
read_spef $spef

# A driver without a load, such as an unused input, a tie cell or a dummy
# load of the clock tree, has no net in the SPEF and is counted apart
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section  ""
set missing  0
set partial  0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
    set section [expr {$partly eq "" ? "missing" : "partial"}]
  } elseif {$name ne "" && $section eq "partial"} {
    incr partial
  } elseif {$name ne "" && $section eq "missing"} {
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
}
if {$section eq ""} {
  error "handoff_check: report_parasitic_annotation gave no count"
}
puts "check annotation unannotated $missing partial $partial unloaded $unloaded"

# ==============================================================================
# Slack
# ==============================================================================

foreach {side delay} {setup max hold min} {
  puts [format "check %s wns %.3f violators %d" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::endpoint_violation_count $delay]]
}

report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
puts "check end"
