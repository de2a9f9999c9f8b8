# ------------------------------------------------------------------------------
# scan_stitch.tcl    Stitch the top's own chains by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {8 * 0.27}]

# Chains by clock: scan_in and scan_out index of each
set chain_ports {clk {24 25 26 27} pclk {28}}

# ==============================================================================
# Procedures
# ==============================================================================

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops in bands of rows, alternating in x from band to band
proc serpentine {flops downward band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Removes the tie cells and buffers that drove a net which lost its last load
proc prune_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      error "scan_stitch: $master [$inst getName] drove the tied scan output"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_net $input
    }
  }
}

# ==============================================================================
# Flops by clock and location
# ==============================================================================

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master]} continue
  if {[string match "SDFL*" $master]} {
    error "scan_stitch: falling-edge flop [$inst getName] needs a place in the chain order"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ==============================================================================
# Chain order
# ==============================================================================

# Each clock's flops are cut into equal strips west to east, one a chain. A
# chain runs down the west half of its strip and back up the east half.
set orders {}
dict for {clock indices} $chain_ports {
  set sorted [lsort -real -index 1 [dict get $flops $clock]]
  set count  [llength $sorted]
  set chains [llength $indices]
  if {$count < $chains} {
    error "scan_stitch: $count flops on $clock for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band]
    lappend order {*}[serpentine [lrange $strip $half end] 0 $band]

    # A synchronizer's first stage never drives the scan output
    set last [expr {[llength $order] - 1}]
    if {[regexp {(^|[/.])meta(\$|$)} [[lindex $order $last 0] getName]]} {
      set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    }
    dict set orders [lindex $indices $chain] $order
  }
}

# ==============================================================================
# Stitching
# ==============================================================================

dict for {index order} $orders {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is not a port"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }

  # The RTL leaves these scan inputs unread, so the flow gave them no port
  # buffer. Each gets one at its pin, ahead of its chain.
  regexp {_ASAP7_75t_\w+$} [[[lindex $order 0 0] getMaster] getName] suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster "BUFx4f$suffix"] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_net_$index"]
  [$buffer findITerm Y] connect $previous
  set pin  [$scan_in getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # A flop output that already reaches a port gets a buffer of its own for the scan output
  if {[llength [$previous getBTerms]] > 0} {
    set last_flop [lindex $order end 0]
    regexp {_ASAP7_75t_\w+$} [[$last_flop getMaster] getName] suffix
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster "BUFx2$suffix"] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $previous
    set box [$last_flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  # The scan output was tied low in the RTL
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    prune_net $tied
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $index on [expr {$index < 28 ? "clk" : "pclk"}] has [llength $order] flops"
}
