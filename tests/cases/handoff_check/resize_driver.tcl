# ------------------------------------------------------------------------------
# resize_driver.tcl    Netlist copy with one driver cut to a weaker cell
# ------------------------------------------------------------------------------
# Run by sta. The driver of the worst data transition that has a weaker cell of
# the same kind, pins and threshold voltage is given the weakest of them.

foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_CELL)
read_sdc $::env(CASE_SDC)
read_spef $::env(CASE_SPEF)

# Data pins by transition, worst first
set pins {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew ne "INF" && ![sta::is_clock $pin]} {
    lappend pins [list $slew $pin]
  }
}

# Drive strength in a kit cell's name: x1p5 is 1.5, xp33 is 0.33
proc drive {name} {
  if {![regexp {^(.*?)x(p?)(\d+)(p\d+)?(f?)(_ASAP7_75t_[A-Z]+)$} $name -> kind fraction whole part fast threshold]} {
    return {}
  }
  set value [expr {$fraction eq "p" ? "0.$whole" : "$whole[string map {p .} $part]"}]
  return [list $kind $value $threshold]
}

proc pin_names {lib_cell} {
  set names {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    lappend names [get_name $port]
  }
  return [lsort $names]
}

set chosen {}
foreach entry [lsort -real -decreasing -index 0 $pins] {
  lassign $entry slew pin
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set instance [get_cells -of_objects $drivers]
  set lib_cell [get_lib_cells -of_objects $instance]
  set cell [get_name $lib_cell]
  lassign [drive $cell] kind value threshold
  if {$kind eq ""} {
    continue
  }
  set weakest {}
  foreach candidate [get_lib_cells */${kind}x*$threshold] {
    lassign [drive [get_name $candidate]] other other_value other_threshold
    if {$other eq $kind && $other_threshold eq $threshold && $other_value < $value
        && [pin_names $candidate] eq [pin_names $lib_cell]
        && ($weakest eq "" || $other_value < [lindex $weakest 1])} {
      set weakest [list [get_name $candidate] $other_value]
    }
  }
  if {$weakest ne ""} {
    set chosen [list [get_full_name $instance] $cell [lindex $weakest 0] [get_full_name $pin] $slew]
    break
  }
}
if {$chosen eq ""} {
  error "resize_driver: no driver of a data pin has a weaker cell"
}
lassign $chosen name cell weaker pin slew

# The instance's line in the netlist, its name escaped where Verilog needs it
set reader [open $::env(CASE_NETLIST)]
set lines [split [read $reader] "\n"]
close $reader
set changed 0
set edited {}
foreach line $lines {
  set fields [regexp -inline -all {\S+} $line]
  if {[lindex $fields 0] eq $cell && [lindex $fields 1] in [list $name "\\$name"]} {
    set line [regsub -- "^(\\s*)[string map {. \\.} $cell] " $line "\\1$weaker "]
    incr changed
  }
  lappend edited $line
}
if {$changed != 1} {
  error "resize_driver: $name of $cell found $changed times in the netlist"
}
set writer [open $::env(CASE_OUT) w]
puts -nonewline $writer [join $edited "\n"]
close $writer
puts [format "resize_driver: %s %s to %s, driving %s at %.1f ps" $name $cell $weaker $pin $slew]
