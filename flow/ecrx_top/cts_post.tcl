# ------------------------------------------------------------------------------
# cts_post.tcl    Constraints on the built tree, then timing repair
# ------------------------------------------------------------------------------

# ==============================================================================
# Far loads of the stock tree
# ==============================================================================

# TritonCTS builds the pclk tree. In top-signoff2 one of its leaves,
# clkbuf_4_10__f_pclk at x = 68 um, also drove the first flops of the
# port-hold synchronizers, which placement draws to the partitions' pins at
# x = 131 to 134 um: 84 um of wire, and 62.3 ps of clock slew at TT against
# the limit of 60 ps. Flops and clock gates further than far_limit from the
# stock buffer that drives them move to a chain of buffers at most
# stage_length apart, which ends at their centre. The tree's own buffers stay
# where TritonCTS put them.
set far_limit    30.0
set stage_length 45.0
set far_cell     BUFx6f_ASAP7_75t_L

proc far_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A point inside a partition's halo moves to the nearest edge of that halo
proc far_clear {block x y halo} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $far_cell]
set split  0
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} continue
  set output [[$driver findITerm Y] getNet]
  if {$output eq "NULL"} continue
  lassign [far_centre $driver] dx dy
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[$iterm getInst] getMaster]
    if {![$load isSequential] && ![string match ICG* [$load getName]]} continue
    lassign [far_centre $iterm] x y
    if {(abs($x - $dx) + abs($y - $dy)) / $dbu > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} continue
  set cx [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / [llength $far]}]
  set length [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
  set stages [expr {max(1, int(ceil($length / $stage_length)))}]
  set input $output
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name "[$driver getName]_far_$stage"
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lassign [far_clear $block [expr {$dx + ($cx - $dx) * $stage / $stages}] \
                              [expr {$dy + ($cy - $dy) * $stage / $stages}] [expr {1.5 * $dbu}]] x y
    $inst setOrient R0
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set input $net
  }
  foreach item $far {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "cts_post: %d loads of %s over %.0f um away move to %d buffers over %.1f um" \
    [llength $far] [$driver getName] $far_limit $stages $length]
  incr split
}
puts "cts_post: $split stock clock buffers had far loads"

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Balance before repair
# ==============================================================================

# Without internal latency the extremes are the top's flops and the partitions'
# pins; with it, the partitions' own flops as their views give them
report_clock_latency -clocks clk -digits 1
report_clock_latency -clocks clk -include_internal_latency -digits 1

# Arrival at the register clock pins of each unit and at the partitions' pins,
# whose flops sit a further 185 to 254 ps behind them at SS
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set path [split $name /]
  if {[llength $path] <= 2} {
    set unit top
  } elseif {[lindex $path 0] eq "u_decoder" && [llength $path] > 3} {
    set unit [join [lrange $path 0 1] /]
  } else {
    set unit [lindex $path 0]
  }
  dict lappend arrivals $unit [get_property $pin arrival_max_rise]
}
dict for {unit times} $arrivals {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  puts [format "clock_arrival %-28s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $unit [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
foreach pin [get_pins -of_objects [get_cells u_port*] -filter "name == clk"] {
  puts [format "clock_arrival %-28s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins -of_objects [get_cells u_port*] -filter "name == clk"] {
  report_checks -path_delay max -through $pin -format end -digits 1 -group_path_count 1
}

# ==============================================================================
# Repair
# ==============================================================================

source [file join [file dirname [info script]] .. spares spares_hold.tcl]
repair_timing_helper
source [file join [file dirname [info script]] legalise_prep.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
