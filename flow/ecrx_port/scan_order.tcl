# ------------------------------------------------------------------------------
# scan_order.tcl    Scan chains reordered by clock leaf
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ==============================================================================
# Procedures
# ==============================================================================

# The scan flop whose SI hangs on net, or on a buffer below it
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Flops of one chain, from its scan input to the flop that drives its scan output
proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set flop [chain_next $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan_order: chain $chain does not end"
    }
  }
  return $flops
}

proc flop_point {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of one leaf, from the one nearest to point on to the nearest one left
proc leaf_path {flops point} {
  set path {}
  while {[llength $flops] > 0} {
    lassign $point x y
    set best 0
    set distance -1
    set index 0
    foreach flop $flops {
      lassign [flop_point $flop] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    set point [flop_point $flop]
  }
  return $path
}

# Flops of one leaf stay together. A leaf ranks by the place of its first flop
# in the chain as stitched, which keeps the chain's path through the core, and
# the leaf of the flop named last closes the order.
proc leaf_order {flops last start} {
  set members {}
  set ranks {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $members $leaf]} {
      lappend ranks $leaf
    }
    dict lappend members $leaf $flop
  }
  if {$last ne ""} {
    set closing [[$last findITerm CLK] getNet]
    set ranks [concat [lsearch -all -inline -exact -not $ranks $closing] [list $closing]]
  }
  set order {}
  set point $start
  foreach leaf $ranks {
    set group [dict get $members $leaf]
    if {$last ne "" && $leaf eq $closing} {
      set group [lsearch -all -inline -exact -not $group $last]
      set path [concat [leaf_path $group $point] [list $last]]
    } else {
      set path [leaf_path $group $point]
    }
    lappend order {*}$path
    set point [flop_point [lindex $path end]]
  }
  return $order
}

# ==============================================================================
# Reorder
# ==============================================================================

# Adjacent flops on one leaf share their whole clock path, so a shift path
# between them needs no hold buffer. Each chain keeps its flops, its rising
# flops ahead of its falling ones, and the flop that drives its scan output.
set leaves_before 0
set leaves_after  0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops [chain_flops $block $chain]
  if {[llength $flops] == 0} {
    error "scan_order: chain $chain holds no flop"
  }
  set last [lindex $flops end]

  set rising  {}
  set falling {}
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set start [flop_point [lindex $flops 0]]
  if {[llength $falling] > 0} {
    set order [leaf_order $rising "" $start]
    lappend order {*}[leaf_order $falling $last [flop_point [lindex $order end]]]
  } else {
    set order [leaf_order $rising $last $start]
  }
  if {[llength $order] != [llength $flops] || [lindex $order end] ne $last} {
    error "scan_order: chain $chain lost flops in the reorder"
  }

  # Count the leaf changes along the chain, before and after
  foreach list [list $flops $order] name {leaves_before leaves_after} {
    set previous ""
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne $previous} {
        incr $name
      }
      set previous $leaf
    }
  }

  # Stitch again. A buffer left with no load by the move goes.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set emptied {}
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$old ne $previous} {
      lappend emptied $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
  foreach net $emptied {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} continue
    foreach inst $drivers {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set check [chain_flops $block $chain]
  if {$check ne $order} {
    error "scan_order: chain $chain reads back [llength $check] flops, not the [llength $order] ordered"
  }
  puts "scan_order: chain $chain has [llength $order] flops"
}
if {$chain == 0} {
  error "scan_order: no scan_in\[0\] port"
}
puts "scan_order: leaves along the chains $leaves_before before, $leaves_after after"
