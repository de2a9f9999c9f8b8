# ------------------------------------------------------------------------------
# scan_enable_tree.tcl    Balanced buffer tree on scan_en
# ------------------------------------------------------------------------------

# Left to repair_design, scan_en came out as a chain of about 50 buffers in
# series, each driving about 20 SE pins and the next buffer, which took 3.3 ns
# of the shift cycle at SS. A tree built here by location leaves repair only
# small nets.

# ==============================================================================
# Procedures
# ==============================================================================

# Items are {iterm x y}, split into groups of at most limit across the longer side
proc enable_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [enable_split [lrange $sorted $half end] $limit]]
}

# A buffer at the centre of its loads, moved out of any partition or the keep-out
proc enable_buffer {block name master input loads obstacles} {
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach item $loads {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set box [[$inst findITerm A] getBBox]
  return [list [$inst findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaf_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set upper_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set leaf_size  16
set upper_size 6

# Partitions and the keep-out, widened by 1.5 um
set obstacles {}
set halo [expr {int(1.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The net behind the port buffer. The buffers that timing-driven global
# placement hung below it come out, and their loads become the tree's sinks.
set net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set sinks   {}
set removed {}
set pending [list $net]
while {[llength $pending] > 0} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend removed $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach item $sinks {
  [lindex $item 0] disconnect
  [lindex $item 0] connect $net
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "scan_enable_tree: [llength $removed] buffers of global placement removed"

set items {}
set index 0
foreach group [enable_split $sinks $leaf_size] {
  lappend items [enable_buffer $block scan_en_leaf_$index $leaf_master $net $group $obstacles]
  incr index
}
set level 0
while {[llength $items] > $upper_size} {
  set upper {}
  set index 0
  foreach group [enable_split $items $upper_size] {
    lappend upper [enable_buffer $block scan_en_tree_${level}_$index $upper_master $net $group $obstacles]
    incr index
  }
  set items $upper
  incr level
}
puts "scan_enable_tree: [llength $sinks] pins of [$net getName] under [llength [enable_split $sinks $leaf_size]] leaf buffers and $level upper levels"
