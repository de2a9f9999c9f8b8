# ------------------------------------------------------------------------------
# clock_slew.tcl    Clock pin transitions of a routed level at SS
# ------------------------------------------------------------------------------
# Run by openroad from the project's root.

foreach name {CORNER_LIBS FINAL_ODB FINAL_SPEF MODE_SDC LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: FAIL, cannot run: $name is not set"
    exit 1
  }
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(FINAL_SPEF)
set_propagated_clock [all_clocks]

# ==============================================================================
# Clock pins
# ==============================================================================

# A pin is on the clock network when the timer propagates a clock through
# it, and a port when a clock is defined on it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set limit $::env(LIMIT_PS)
set count 0
set over  {}
foreach object [get_pins -hierarchical *] {
  if {![sta::is_clock $object]} continue
  set slew [get_property $object slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr count
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $object]]
  }
}
foreach port [get_ports $clock_ports] {
  set slew [get_property $port slew_max]
  incr count
  if {$slew ne "" && $slew ne "INF" && $slew > $limit} {
    lappend over [list $slew [get_full_name $port]]
  }
}
if {$count == 0} {
  puts "clock_slew: FAIL, cannot run: no clock pin found"
  exit 1
}

set over [lsort -real -decreasing -index 0 $over]
foreach item [lrange $over 0 19] {
  puts [format "  %7.1f ps  %s" {*}$item]
}
set worst [expr {[llength $over] ? [lindex $over 0 0] : 0}]
if {[llength $over]} {
  puts [format "clock_slew: FAIL, %d of %d clock pins over %s ps at this corner, worst %.1f ps at %s" \
    [llength $over] $count $limit $worst [lindex $over 0 1]]
  exit 1
}
puts "clock_slew: PASS, $count clock pins at $limit ps or less"
