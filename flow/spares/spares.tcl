# ------------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters after global placement
# ------------------------------------------------------------------------------

# The level's hook sets spare_count, spare_radius and spare_region (a list of
# region names and instance patterns) before sourcing this file.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ==============================================================================
# Cluster
# ==============================================================================

# Kind, cell and the tie net of its inputs. The flops' clock pins go on the
# clock of the nearest register, so that a metal-only change can use them
# without a change to the tree.
set spare_suffix _ASAP7_75t_L
set spare_cells {
  nand2_0 NAND2x1  low
  nand2_1 NAND2x1  low
  nor2_0  NOR2x1   high
  nor2_1  NOR2x1   high
  inv_0   INVx1    low
  inv_1   INVx1    low
  aoi22   AOI22x1  low
  oai22   OAI22x1  high
  xor2    XOR2x1   high
  buf_0   BUFx2    low
  buf_1   BUFx4    low
  flop_0  DFFHQNx1 low
  flop_1  DFFHQNx1 low
  tie_lo  TIELOx1  -
  tie_hi  TIEHIx1  -
}

# ==============================================================================
# Registers, cells and excluded boxes
# ==============================================================================

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]]
}
set ::spare_dbu $dbu

# Root clock of a register: its own net, or the net of the clock gate before it
set clock_nets {}
foreach name {clk pclk} {
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    dict set clock_nets [[$port getNet] getName] $name
  }
}

set registers {}
set cells     {}
set blocks    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
  lassign [spare_centre $inst] x y

  set region ""
  foreach {name pattern} $spare_region {
    if {[string match $pattern [$inst getName]]} {
      set region $name
      break
    }
  }
  lappend cells [list $x $y $region]

  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "spares: register [$inst getName] has no clock net"
  }
  if {![dict exists $clock_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
  }
  if {![dict exists $clock_nets [$net getName]]} {
    error "spares: register [$inst getName] is clocked from [$net getName], not from a clock port"
  }
  lappend registers [list $x $y [dict get $clock_nets [$net getName]]]
}

# Partitions and banks with a margin, hard blockages (the keep-out), and the
# channels between side-by-side partitions up to their north edge
set excluded {}
foreach inst $blocks {
  set box [$inst getBBox]
  lappend excluded [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                         [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend excluded [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
                         [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
}
set partitions [lsort -real -index 0 [lmap inst $blocks {
  set box [$inst getBBox]
  if {[$box getDX] < 50 * $dbu} continue
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  if {[lindex $east 0] - [lindex $west 2] > 20.0 || [lindex $west 1] != [lindex $east 1]} continue
  lappend excluded [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [expr {max([lindex $west 3], [lindex $east 3]) + 2.0}]]
}

# ==============================================================================
# Sites
# ==============================================================================

set shares {}
foreach {name pattern} $spare_region {
  dict set shares $name 0
}
foreach cell $cells {
  set region [lindex $cell 2]
  if {$region ne ""} {
    dict incr shares $region
  }
}

set work [file join $::env(OBJECTS_DIR) spares]
file mkdir $work
set writer [open $work/input.json w]
puts $writer "\{\"count\": $spare_count, \"radius\": $spare_radius, \"step\": 4.0,"
puts $writer "\"regions\": \{[join [lmap {name number} $shares {format {"%s": %d} $name $number}] {, }]\},"
puts $writer "\"exclude\": \[[join [lmap box $excluded {format {[%.3f, %.3f, %.3f, %.3f]} {*}$box}] {, }]\],"
puts $writer "\"registers\": \[[join [lmap item $registers {format {[%.3f, %.3f, "%s"]} {*}$item}] {, }]\],"
puts $writer "\"cells\": \[[join [lmap item $cells {format {[%.3f, %.3f, "%s"]} {*}$item}] {, }]\]\}"
close $writer
puts [exec python3 [file join [file dirname [info script]] spare_sites.py] \
  --input $work/input.json --output $work/sites.json]

# The sites come back as one JSON list of flat objects
set reader [open $work/sites.json]
set text [read $reader]
close $reader
set sites {}
foreach object [regexp -all -inline {\{[^\}]*\}} $text] {
  regexp {"x": ([-0-9.]+)} $object -> x
  regexp {"y": ([-0-9.]+)} $object -> y
  regexp {"clock": "(\w+)"} $object -> clock
  regexp {"reason": "([^"]*)"} $object -> reason
  lappend sites [list $x $y $clock $reason]
}
if {[llength $sites] != $spare_count} {
  error "spares: [llength $sites] sites read, $spare_count expected"
}

# ==============================================================================
# Clusters
# ==============================================================================

# Cells go in three rows around the site, for the detailed placer to
# legalize. Every gate and tie net is dont_touch, so that no repair resizes,
# buffers or removes them; the flops become dont_touch once the tree is built.
set row_height [expr {int(0.27 * $dbu)}]
set site_width [expr {int(0.054 * $dbu)}]
set spare_insts {}
set spare_nets  {}
set index 0
foreach site $sites {
  lassign $site x y clock reason
  set tag [format spare_%02d $index]
  set low  [odb::dbNet_create $block ${tag}_low]
  set high [odb::dbNet_create $block ${tag}_high]
  set clock_net [[$block findBTerm $clock] getNet]

  set insts {}
  foreach {kind cell tie} $spare_cells {
    set master [$db findMaster $cell$spare_suffix]
    if {$master eq "NULL"} {
      error "spares: no cell $cell$spare_suffix"
    }
    set inst [odb::dbInst_create $block $master ${tag}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [expr {$tie eq "low" ? $low : $high}]
        }
      }
    }
    if {$kind eq "tie_lo"} {
      [$inst findITerm L] connect $low
    } elseif {$kind eq "tie_hi"} {
      [$inst findITerm H] connect $high
    }
    lappend insts $inst
  }

  # Rows of about a third of the cluster's width each
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set x0 [expr {int($x * $dbu) - $row_width / 2}]
  set x0 [expr {$x0 - $x0 % $site_width}]
  set y0 [expr {int($y * $dbu) - $row_height * 3 / 2}]
  set y0 [expr {$y0 - $y0 % $row_height}]
  set column $x0
  set row 0
  foreach inst $insts {
    if {$column > $x0 + $row_width && $row < 2} {
      set column $x0
      incr row
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $column [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr column [[$inst getMaster] getWidth]
  }
  lappend spare_nets $low $high
  lappend spare_insts {*}$insts
  puts [format "spares: %s at (%.1f, %.1f) on %s, %s" $tag $x $y $clock $reason]
  incr index
}

global_connect
foreach inst $spare_insts {
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $sites] clusters of [expr {[llength $spare_cells] / 3}] cells"
