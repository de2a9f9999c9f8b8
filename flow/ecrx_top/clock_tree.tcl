# ------------------------------------------------------------------------------
# clock_tree.tcl    Clock spine and register tree of the top
# ------------------------------------------------------------------------------

# ==============================================================================
# Procedures
# ==============================================================================

# Items are {object x y}, in database units. Groups of at most limit items, by
# halving the set across the longer side of its bounding box. With span, a
# group of two or more items is halved as well while the half perimeter of its
# bounding box exceeds span.
proc clock_split {items limit {span {}}} {
  if {[llength $items] <= $limit} {
    if {$span eq "" || [llength $items] < 2} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
      return [list $items]
    }
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [clock_split [lrange $sorted $half end] $limit $span]]
}

proc clock_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A point inside a partition or the keep-out moves to the nearest edge of its
# halo
proc clock_clear {block x y halo} {
  global clock_obstacles
  if {![info exists clock_obstacles]} {
    set clock_obstacles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend clock_obstacles [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend clock_obstacles [$blockage getBBox]
      }
    }
  }
  foreach box $clock_obstacles {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# One clock buffer at a point, driven by input. Loads are items whose object
# is an input pin. Returns the buffer's own item.
proc clock_buffer_at {block name master_name input loads x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $master_name"
  }
  lassign [clock_clear $block $x $y 1500] x y
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach item $loads {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  $inst setOrient R0
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] $x $y]
}

# One clock buffer at the centre of its loads
proc clock_buffer {block name master_name input loads} {
  return [clock_buffer_at $block $name $master_name $input $loads {*}[clock_centre $loads]]
}

proc clock_item {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers for the flops of one net, left on that net, at least two of
# them when pairs is set
proc clock_leaves {block net prefix master_name limit {pairs 0}} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      error "clock_tree: [[$iterm getInst] getName] ([$master getName]) on [$net getName] is not a flop"
    }
    lappend flops [clock_item $iterm]
  }
  if {$pairs} {
    set limit [expr {min($limit, ([llength $flops] + 1) / 2)}]
  }
  set leaves {}
  set index 0
  foreach group [clock_split $flops $limit] {
    lappend leaves [clock_buffer $block ${prefix}_$index $master_name $net $group]
    incr index
  }
  return $leaves
}

# ==============================================================================
# Settings
# ==============================================================================

# The register tree has the partition's levels: flops per leaf buffer, leaf
# buffers per tap, leaf buffers per clock gate, and loads of each buffer above
set leaf_size   16
set tap_size    8
set gate_size   4
set upper_size  {8 2 2 2 2}

# The trunk buffers above the taps and gates drive long wires, whose
# transition at SS grows with the square of their length. On the top built
# with upper_size {8 4 4} (top-exp1), the level-2 buffers reached their
# loads over up to 108 um and gave 70.7 to 87.3 ps at the level-1 inputs, and
# one level-0 buffer whose two taps stood 117 um apart gave 62.8 ps behind a
# repair buffer; a reach of 79 um stayed under 60 ps. Pairs above level 0, and
# level-0 groups of at most trunk_span um of half perimeter, keep the reach
# of every trunk net to about 66 um on that placement.
set trunk_span  120

set leaf_cell   BUFx4f_ASAP7_75t_L
set tap_cell    BUFx8_ASAP7_75t_L
set trunk_cell  BUFx16f_ASAP7_75t_L
set wide_gate   ICGx5_


# Clock wires are estimated on M6, where the router keeps the spine
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# ==============================================================================
# Sinks
# ==============================================================================

set gates      {}
set partitions {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  }
}
if {[llength $partitions] != 6} {
  error "clock_tree: clk reaches [llength $partitions] partitions, not 6"
}

# ==============================================================================
# Register tree
# ==============================================================================

# Gated flops first, each gate's flops on their own leaf buffers. A gate
# drives at least two leaves and one with three or more is widened, so that it
# switches as fast as a tap.

# A gate drives at most gate_size leaves. The key-equation gates hold up to
# 256 flops, and one gate on 16 leaves gave 166 ps of slew at SS, and a gate
# on 8 leaves of the counters, which spread along the west side, up to 144 ps.
# The rest of a gate's leaves go to copies of the gate on the same enable. A
# copy keeps the gated flops at the depth of the free ones, which a buffer
# under the gate would not.
set tap_level {}
set index 0
foreach gate $gates {
  $gate disconnect
  set gate_inst [$gate getInst]
  set gated [[$gate_inst findITerm GCLK] getNet]
  set leaves [clock_leaves $block $gated clk_gated_leaf_${index} $leaf_cell $leaf_size 1]
  set groups [clock_split $leaves $gate_size]

  set copy   0
  set copies {}
  foreach group [lrange $groups 1 end] {
    set twin [odb::dbInst_create $block [$gate_inst getMaster] "[$gate_inst getName]_copy$copy"]
    foreach iterm [$gate_inst getITerms] {
      set term [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $term ne "CLK" && [$iterm getNet] ne "NULL"} {
        [$twin findITerm $term] connect [$iterm getNet]
      }
    }
    set output [odb::dbNet_create $block "[$gated getName]_copy$copy"]
    $output setSigType CLOCK
    [$twin findITerm GCLK] connect $output
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $output
    }
    lassign [clock_clear $block {*}[clock_centre $group] 1500] x y
    $twin setOrient R0
    $twin setLocation [expr {int($x - [[$twin getMaster] getWidth] / 2)}] \
                      [expr {int($y - [[$twin getMaster] getHeight] / 2)}]
    $twin setPlacementStatus PLACED
    lappend tap_level [clock_item [$twin findITerm CLK]]
    lappend copies $twin
    incr copy
  }

  foreach inst [concat [list $gate_inst] $copies] {
    # the output net holds the gate's own pin and its leaves
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 3} {
      regsub {ICGx1_} [[$inst getMaster] getName] $wide_gate wide
      $inst swapMaster [[ord::get_db] findMaster $wide]
    }
  }
  lappend tap_level [clock_item $gate]
  incr index
}

# The partitions' pins come off the net while the free flops are grouped
foreach pin $partitions {
  $pin disconnect
}
set leaves [clock_leaves $block $clock_net clk_leaf $leaf_cell $leaf_size]
set index 0
foreach group [clock_split $leaves $tap_size] {
  lappend tap_level [clock_buffer $block clk_tap_$index $tap_cell $clock_net $group]
  incr index
}
puts "clock_tree: [llength $leaves] free leaf buffers under [expr {[llength $tap_level] - [llength $gates]}] taps, [llength $gates] clock gates"

set items $tap_level
set level 0
foreach limit $upper_size {
  set upper {}
  set index 0
  set span [expr {$level == 0 ? $trunk_span * $dbu : ""}]
  foreach group [clock_split $items $limit $span] {
    lappend upper [clock_buffer $block clk_trunk_${level}_$index $trunk_cell $clock_net $group]
    incr index
  }
  puts "clock_tree: [llength $upper] trunk buffers at level $level"
  set items $upper
  incr level
}
set register_root [clock_buffer $block clk_register_centre $trunk_cell $clock_net $items]

# ==============================================================================
# Spine
# ==============================================================================

# The spine runs from the clk pin north up the middle channel to a point just
# above the partitions, and from there west and east along their north edges.
# Each partition's pin gets a buffer of its own above it.
set pin_box   [$clock_port getBBox]
set channel_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spine_y   0
foreach pin $partitions {
  set spine_y [expr {max($spine_y, [[[$pin getInst] getBBox] yMax] + 3 * $dbu)}]
}

set west {}
set east {}
foreach pin $partitions {
  set item [clock_item $pin]
  regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _ suffix
  set branch [clock_buffer_at $block clk_branch_[string trim $suffix _] $trunk_cell $clock_net \
    [list $item] [lindex $item 1] $spine_y]
  if {[lindex $item 1] < $channel_x} {
    lappend west $branch
  } else {
    lappend east $branch
  }
}
# An arm drives two branches at most. One arm on three branches, 300 um of
# M6 and M7, gave 82 ps at the branches' inputs at SS. Both sides pair their
# branches from the channel outwards, so that the two partitions beside the
# channel hang on arms alike. The west side was once paired from its far end,
# which left u_port2 an arm of its own beside the spine: its clock pin came
# 62 ps before u_port3's at SS (116.6 against 178.8 ps, early), and its
# isp2_ready input was the top's worst path, -8.5 ps in flat timing on the
# finished top.
set arms {}
foreach {name branches order} [list west $west -decreasing east $east -increasing] {
  set branches [lsort -integer $order -index 1 $branches]
  set index 0
  for {set first 0} {$first < [llength $branches]} {incr first 2} {
    set pair [lrange $branches $first [expr {$first + 1}]]
    lappend arms [clock_buffer_at $block clk_spine_${name}_$index $trunk_cell $clock_net $pair \
      [lindex [clock_centre $pair] 0] $spine_y]
    incr index
  }
}

set spine [clock_buffer_at $block clk_spine $trunk_cell $clock_net [concat $arms [list $register_root]] \
  $channel_x $spine_y]
clock_buffer_at $block clk_root $trunk_cell $clock_net [list $spine] \
  $channel_x [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]

if {[llength [$clock_net getITerms]] != 1} {
  error "clock_tree: clk still drives [llength [$clock_net getITerms]] pins besides the root"
}

# ==============================================================================
# Balance
# ==============================================================================

# The partitions' flops sit behind their clk pins by the insertion delay that
# their views give at each corner, so the register tree is balanced to that
# and not to the pins. Hold into the partitions (PHY inputs, correction bus)
# improves as the top's registers move later, and hold out of them (cw_ready,
# cw_slot, rd_data) loses as much, with 36 to 41 ps to spare at FF on the
# last routed top, against -14 ps at the PHY pins. The register side is cell
# delay and scales with the corner more than the spine's long wires, so delay
# stages go in above the register tree until the fast corner reaches
# fast_target, or until the slow corner would pass slow_limit, which the
# settings into the partitions (52 ps of setup to spare) pay for.
#
# Both bounds are in terms of this placement estimate. On the last routed top
# the estimate read the registers minus the partitions' flops as -19.5 ps at
# FF and -33.5 ps at SS, where extraction read about -90 and -27 ps, so the
# fast bound of +10 ps aims at about -60 ps after extraction, 30 ps later
# than before, and the slow bound of +39 ps at about +45 ps.
set fast_target 10.0
set slow_limit  39.0
set delay_cell    BUFx4_ASAP7_75t_L
set delay_limit   10

# Mean internal insertion of the partition at each corner, from its view's
# clock tree path arcs
proc partition_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set view [lsearch -inline -glob $::env($variable) *ecrx_port_*.lib]
  if {$view eq ""} {
    error "clock_tree: no partition view in $variable"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"\)} $text]
  set numbers [lmap {match value} $values {set value}]
  if {[llength $numbers] != 2} {
    error "clock_tree: $view holds [llength $numbers] clock tree path rise values, not 2"
  }
  return [expr {([lindex $numbers 0] + [lindex $numbers 1]) / 2.0}]
}

# Mean arrival of the top's registers, and of the partitions' flops, in ps
proc balance_mismatch {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach corner {slow fast} {
    set registers [expr {[dict get $means $corner] * 1e12}]
    set total 0.0
    set count 0
    foreach pin [get_pins u_port*/clk] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set total [expr {$total + [dict get $times clk $corner] * 1e12 + [partition_insertion $corner]}]
      incr count
    }
    set partitions [expr {$total / $count}]
    dict set result $corner [expr {$registers - $partitions}]
    puts [format "clock_tree: %s registers %.1f ps, partitions' flops %.1f ps" $corner $registers $partitions]
  }
  return $result
}

# The stage reads the constraints that the flow wrote, which do not load the
# mean-arrival procedures
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_propagated_clock [get_clocks clk]
set centre [$block findInst clk_register_centre]
set mismatch [balance_mismatch]
set stage 0
while {$stage < $delay_limit && [dict get $mismatch fast] < $fast_target} {
  set master [[ord::get_db] findMaster $delay_cell]
  set input [[$centre findITerm A] getNet]
  set delay [odb::dbInst_create $block $master clk_register_delay_$stage]
  set output [odb::dbNet_create $block clk_register_delay_${stage}_out]
  $output setSigType CLOCK
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $output
  [$centre findITerm A] disconnect
  [$centre findITerm A] connect $output
  lassign [$centre getLocation] x y
  $delay setOrient R0
  $delay setLocation $x [expr {$y + ($stage + 1) * 270}]
  $delay setPlacementStatus PLACED
  set trial [balance_mismatch]
  if {[dict get $trial slow] > $slow_limit} {
    [$centre findITerm A] disconnect
    [$centre findITerm A] connect $input
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    puts "clock_tree: a further delay stage would put the slow corner's registers [format %.1f [dict get $trial slow]] ps behind the partitions' flops"
    break
  }
  set mismatch $trial
  incr stage
}
puts [format "clock_tree: %d delay stages, registers minus partitions' flops %.1f ps slow, %.1f ps fast" \
  $stage [dict get $mismatch slow] [dict get $mismatch fast]]
unset_propagated_clock [get_clocks clk]

# New buffers join the decoder region's group where they stand in it
source [file join [file dirname [info script]] legalise_prep.tcl]
