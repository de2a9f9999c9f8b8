# ------------------------------------------------------------------------------
# handoff_check.tcl    Timing figures of a level, one mode and corner
# ------------------------------------------------------------------------------
# Run from the project's root, by sta on the hand-off views and by openroad on
# the final database.

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "handoff_check: missing file '$path'"
  }
}

# Pins and ports on the net of a driver, the driver left out. An output that
# the netlist leaves open has no net at all, which openroad gives as NULL and
# which is not named, since openroad reports even a caught error.
proc load_count {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "handoff_check: no driver named $name"
  }
  if {[llength $net] != 1 || $net eq "NULL" || [catch {get_full_name $net} net_name] || $net_name in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

# Path exceptions are held back while the constraints are read, so that the
# endpoints each one covers can be counted before any of them applies
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set held {}
proc hold_exception {command args} {
  lappend ::held [list $command $args]
}

# Endpoints of the paths that one exception names, on either side it sets
proc covered_endpoints {command arguments} {
  if {$command eq "set_clock_groups"} {
    error "handoff_check: set_clock_groups is not counted"
  }
  set query {}
  set sides {}
  foreach argument $arguments {
    if {[info exists key]} {
      lappend query $key $argument
      unset key
    } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $argument]} {
      set key $argument
    } elseif {$argument in {-setup -hold}} {
      lappend sides $argument
    }
  }
  switch -- $command {
    set_max_delay { set delay max }
    set_min_delay { set delay min }
    default {
      set delay [dict get {{} min_max -setup max -hold min {-setup -hold} min_max {-hold -setup} min_max} $sides]
    }
  }
  set names {}
  foreach path [find_timing_paths {*}$query -path_delay $delay -unconstrained -unique_paths_to_endpoint \
                  -endpoint_path_count 1 -group_path_count 100000000] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $names]
}

set cell    $::env(CHECK_CELL)
set session $::env(CHECK_SESSION)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)
set design  [expr {$session eq "database" ? $::env(CHECK_ODB) : $::env(CHECK_NETLIST)}]
foreach path [concat $::env(CHECK_LIBS) [list $design $spef $sdc]] {
  need_file $path
}

# ==============================================================================
# Design
# ==============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

foreach command $path_exceptions {
  rename ::$command ::held_$command
  interp alias {} ::$command {} hold_exception $command
}

if {$session eq "database"} {
  read_db $design

  # As in the hand-off's own constraints, the clock gates' SE pins are held
  # unknown in shift, because OpenSTA 3.1 turns off the gates' rising arc once
  # SE is at 1 and every gated flop would go untimed
  if {$::env(CHECK_MODE) eq "shift"} {
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }

  # The port budgets count from the register nearest the mean clock arrival,
  # so the mode is read once the wires have their parasitics. The SPEF is read
  # again after it, since an output load set later is timed wrongly until then.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {$session eq "views"} {
  read_verilog $design
  if {![link_design -no_black_boxes $cell]} {
    error "handoff_check: $cell did not link"
  }

  # The constraints come first, so that the output loads are in place when
  # the parasitics are read
  read_sdc $sdc
  read_spef $spef
} else {
  error "handoff_check: unknown session '$session'"
}

foreach command $path_exceptions {
  interp alias {} ::$command {}
  rename ::held_$command ::$command
}

# ==============================================================================
# Parasitics
# ==============================================================================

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
# Exceptions
# ==============================================================================

set covered 0
foreach exception $held {
  incr covered [covered_endpoints {*}$exception]
}
foreach exception $held {
  lassign $exception command arguments
  $command {*}$arguments
}
puts "check exceptions [llength $held] excepted $covered"

# ==============================================================================
# Slack
# ==============================================================================

foreach {side delay} {setup max hold min} {
  puts [format "check %s wns %.3f tns %.3f failing %d" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
    [sta::endpoint_violation_count $delay]]
}

# An endpoint is timed when a constrained path ends on it. The pins' own
# slack properties do not serve, since they hold the worst path through a
# pin and would count every register's clock pin at the top.
set timed {}
foreach path [find_timing_paths -path_delay min_max -unique_paths_to_endpoint -endpoint_path_count 1 \
                -group_path_count 100000000] {
  dict set timed [get_full_name [get_property $path endpoint]] 1
}
puts "check endpoints timed [dict size $timed]"

# ==============================================================================
# Transitions
# ==============================================================================

# The worst late transition on clock and data pins. A port is a clock pin
# when a clock is defined on it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set worst [dict create clock {0 none} data {0 none}]
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $object slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  set name [get_full_name $object]
  if {[catch {sta::is_clock $object} on_clock]} {
    set on_clock [expr {$name in $clock_ports}]
  }
  set kind [expr {$on_clock ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
}
foreach kind {clock data} {
  lassign [dict get $worst $kind] slew name
  puts [format "check transition %s %.3f at %s" $kind $slew $name]
}

report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
puts "check end"
