# ------------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with its partitions
# ------------------------------------------------------------------------------
# Run by sta from the project's root, one mode and one corner a session.

set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5}
set banks_per_partition 4

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "flat_timing: missing file '$path'"
  }
}

proc slack_ps {path} {
  return [format %.1f [get_property $path slack]]
}

# Pins and ports on the net of a driver, the driver left out. An output that
# the netlist leaves open has no net at all.
proc load_count {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "flat_timing: no driver named $name"
  }
  if {[llength $net] != 1 || [catch {get_full_name $net} net_name] || $net_name in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

proc path_line {section name side paths} {
  if {[llength $paths] == 0} {
    puts "flat $section $name $side none"
    return
  }
  set path [lindex $paths 0]
  puts "flat $section $name $side [slack_ps $path]\
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc    $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set port_netlist $::env(FLAT_PORT_NETLIST)
foreach path [concat $::env(FLAT_LIBS) [list $sdc $top_netlist $port_netlist]] {
  need_file $path
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The partition's netlist is read last, because the later of two definitions
# of a module wins and the top's netlist may hold an empty ecrx_port
read_verilog $top_netlist
read_verilog $port_netlist
if {![link_design -no_black_boxes ecrx_top]} {
  error "flat_timing: ecrx_top did not link"
}

# ==============================================================================
# Partition instances
# ==============================================================================

set port_cells {}
foreach part $partitions {
  set inst [get_cells -quiet $part]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne "ecrx_port"} {
    error "flat_timing: $part is not an instance of the ecrx_port netlist"
  }
  set leaves [get_cells -quiet -filter "is_hierarchical == 0" $part/*]
  set banks  [llength [get_cells -quiet -filter "ref_name == fakeram7_256x32" $part/*]]
  if {$banks != $banks_per_partition} {
    error "flat_timing: $part holds $banks banks, not $banks_per_partition"
  }
  lappend port_cells [llength $leaves]
}
if {[llength [lsort -unique $port_cells]] != 1 || [lindex $port_cells 0] == 0} {
  error "flat_timing: the partitions hold unequal or no cells: $port_cells"
}
set all_leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "flat link ecrx_top partitions [llength $partitions] cells $all_leaves partition_cells [lindex $port_cells 0]"

# ==============================================================================
# Parasitics
# ==============================================================================

if {$::env(FLAT_PARASITICS) eq "spef"} {
  set top_spef  $::env(FLAT_TOP_SPEF)
  set port_spef $::env(FLAT_PORT_SPEF)
  need_file $top_spef
  need_file $port_spef
  read_spef $top_spef
  foreach part $partitions {
    read_spef -path $part $port_spef
  }
  puts "flat parasitics spef $top_spef $port_spef"

  # A driver that no SPEF covers keeps a wire without delay. Drivers without a
  # load, such as unused inputs and the tree's dummy loads, have no net in the
  # SPEF and are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section  ""
  set missing  {}
  set partial  {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
      set section [expr {$partly eq "" ? "missing" : "partial"}]
    } elseif {$name ne "" && $section eq "partial"} {
      lappend partial $name
    } elseif {$name ne "" && $section eq "missing"} {
      if {[load_count $name] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  if {$section eq ""} {
    error "flat_timing: report_parasitic_annotation gave no count"
  }
  foreach name [lrange [concat $missing $partial] 0 49] {
    puts "  unannotated $name"
  }
  puts "flat annotation unannotated [llength $missing] partial [llength $partial] unloaded $unloaded"
} else {
  puts "flat parasitics none"
  puts "flat annotation not read"
}

# ==============================================================================
# Constraints
# ==============================================================================

# False paths and case analysis as the mode writes them, to be lifted again
# for the count of unconstrained endpoints
set written_exceptions {}
foreach command {set_false_path set_case_analysis} {
  trace add execution $command leave {apply {{call code result operation} {
    if {$code == 0} {
      lappend ::written_exceptions $call
    }
  }}}
}

# The mode's constraints measure the port budgets against the propagated tree
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in shift every gated flop would go untimed. The enable is freed here,
# which times each flop's functional input at the shift clock as well as its
# scan input, a pessimism that 10 ns covers.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "flat shift scan_en freed"
}
puts "flat clocks $::env(FLAT_CLOCKS)"
puts "flat constraints $mode $corner $sdc"

# ==============================================================================
# Slack
# ==============================================================================

foreach {side delay} {setup max hold min} {
  puts [format "flat %s wns %.1f tns %.1f violators %d" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
    [sta::endpoint_violation_count $delay]]
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    puts "flat violation $side [slack_ps $path]\
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1

# ==============================================================================
# Partition crossings
# ==============================================================================

# The read streams and events leave each partition for the top's capture
# registers, and the correction returns come back from the scheduler. Naming
# every register in -from makes each search about ten times slower, so only
# the ends are named, and the start of each path is printed.
set end_pins [all_registers -data_pins]
foreach part $partitions {
  set outputs [get_pins $part/* -filter "direction == output && name !~ isp_* && name !~ scan_*"]
  set returns [get_pins $part/fix_*]
  foreach {side delay} {setup max hold min} {
    path_line crossing $part $side \
      [find_timing_paths -path_delay $delay -through $outputs -to $end_pins -sort_by_slack]
    path_line return $part $side \
      [find_timing_paths -path_delay $delay -through $returns -to $end_pins -sort_by_slack]
  }
}

set all_outputs [get_pins u_port*/* -filter "direction == output && name !~ isp_* && name !~ scan_*"]
report_checks -path_delay max -through $all_outputs -to $end_pins -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -through $all_outputs -to $end_pins -digits 1
report_checks -path_delay max -through [get_pins u_port*/fix_*] -to $end_pins -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -through [get_pins u_port*/fix_*] -to $end_pins -digits 1

# ==============================================================================
# Unclocked registers and unconstrained endpoints
# ==============================================================================

set no_clock      0
set unconstrained {}
foreach check [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set message [lindex $check 0]
  if {[string match "*unconstrained*" $message]} {
    set unconstrained [lrange $check 1 end]
  } elseif {[string match "*no clock*" $message]} {
    set no_clock [llength [lrange $check 1 end]]
    foreach object [lrange $check 1 100] {
      puts "  unclocked $object"
    }
  } else {
    error "flat_timing: unexpected check_timing result '$message'"
  }
}

# An endpoint that only a written false path or case analysis leaves untimed
# is counted apart. Every such exception is lifted, which retimes the whole
# design, and the endpoints still unconstrained then are the failures.
foreach call $written_exceptions {
  set arguments [lrange $call 1 end]
  if {[lindex $call 0] eq "set_false_path"} {
    unset_path_exceptions {*}$arguments
  } else {
    unset_case_analysis [lindex $arguments end]
  }
}
set remaining {}
foreach check [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  if {![string match "*unconstrained*" [lindex $check 0]]} {
    error "flat_timing: unexpected check_timing result '[lindex $check 0]'"
  }
  foreach object [lrange $check 1 end] {
    dict set remaining $object 1
  }
}
set failing  {}
set excepted {}
foreach object $unconstrained {
  if {[dict exists $remaining $object]} {
    lappend failing $object
  } else {
    lappend excepted $object
  }
}
foreach object [lrange $failing 0 99] {
  puts "  unconstrained $object"
}
foreach object [lrange $excepted 0 99] {
  puts "  excepted $object"
}
puts "flat exceptions lifted [llength $written_exceptions]"
puts "flat unclocked $no_clock"
puts "flat unconstrained [llength $failing]"
puts "flat excepted [llength $excepted]"
puts "flat end"
