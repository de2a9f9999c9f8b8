# ------------------------------------------------------------------------------
# buffer_tree.tcl    Procedures for balanced buffer trees
# ------------------------------------------------------------------------------

# Items are {object x y}, in database units. Groups of at most limit items, by
# halving the set across the longer side of its bounding box.
proc tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [tree_split [lrange $sorted $half end] $limit]]
}

# Centre of the bounding box of a group, which keeps the longest branch short
proc tree_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A point inside a bank moves to the nearest edge of its halo
proc tree_clear {block x y halo} {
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
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Moves an instance so that its centre lies on x y, clear of the banks
proc tree_place {block inst x y} {
  set master [$inst getMaster]
  lassign [tree_clear $block $x $y 1500] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# One buffer at the centre of its loads, driven by input. Loads are items
# whose object is an input pin. Returns the buffer's own item.
proc tree_buffer {block name master_name input loads {type SIGNAL}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer_tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType $type
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach item $loads {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  lassign [tree_place $block $inst {*}[tree_centre $loads]] x y
  return [list [$inst findITerm A] $x $y]
}

proc tree_item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
