# ------------------------------------------------------------------------------
# clock_tree.tcl    Clock trunk, gates and leaf buffers of the port partition
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] buffer_tree.tcl]

# ==============================================================================
# Procedures
# ==============================================================================

# The clock pins on one net, as items, every one of them a flop's
proc clock_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      error "clock_tree: [[$iterm getInst] getName] ([$master getName]) on [$net getName] is not a flop"
    }
    lappend flops [tree_item $iterm]
  }
  return $flops
}

# Leaf buffers for the flops of one net, left on that net
proc clock_leaves {block net prefix master_name limit} {
  set leaves {}
  set index 0
  foreach group [tree_split [clock_flops $net] $limit] {
    lappend leaves [tree_buffer $block ${prefix}_$index $master_name $net $group CLOCK]
    incr index
  }
  return $leaves
}

# A copy of a clock gate on the same enables, with an output net of its own
proc clock_gate_copy {block gate name} {
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $term ne "CLK" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $term] connect [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block "${name}_gclk"]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  return $copy
}

# Each bank gets a leaf buffer of its own, hung on the nearest buffer of the
# lowest trunk level, so that it is clocked with the flops around it
proc clock_banks {block master_name} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_0_* [$inst getName]]} {
      lappend buffers [tree_item [$inst findITerm Y]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    set box [$pin getBBox]
    set pin_item [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest [lindex [lsort -integer -index 0 [lmap buffer $buffers {
      list [expr {abs([lindex $buffer 1] - [lindex $pin_item 1]) + abs([lindex $buffer 2] - [lindex $pin_item 2])}] [lindex $buffer 0]
    }]] 0 1]
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ suffix
    tree_buffer $block clk_bank_leaf_[string trim $suffix _] $master_name [$nearest getNet] [list $pin_item] CLOCK
    puts "clock_tree: [$inst getName] clocked from [[$nearest getInst] getName]"
  }
}

# ==============================================================================
# Settings
# ==============================================================================

# Flops per free leaf buffer and per clock gate, and loads of each trunk
# buffer from the lowest level up. Free leaf buffers and clock gates hang on
# the lowest trunk level side by side. A gate drives its flops directly, and
# its intrinsic delay stands in for the leaf buffer's. With 32 flops on a
# leaf, the free flops' mean latency lay within 3 ps of the gated flops' at
# SS and FF, where taps above 16-flop leaves left them about 30 ps late. But
# 32-flop leaves reached 68.7 ps at SS against the specification's 60 ps, and
# with the spare flops among them 61.8 ps at TT, so a leaf takes 24.
set leaf_size   24
set gate_size   16
set upper_size  {12 4 4}

# BUFx4f leaves of 32 flops gave 50 to 63 ps of clock slew at TT after
# routing, two of them over the 60 ps limit, so the leaves are one size up
set leaf_cell   BUFx6f_ASAP7_75t_L
set trunk_cell  BUFx12_ASAP7_75t_L

# Gate drive by the flops on it, up to each count. ICGx3 on 9 to 12 flops
# reached 61.9 ps at SS.
set gate_drive  {8 ICGx3_ 16 ICGx5_}

# Clock wires are estimated on M5, where the router keeps the trunk. The
# platform's default is 51 ohm/um against M5's 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# ==============================================================================
# Sinks
# ==============================================================================

# The banks' clock pins come off the net and join the register tree after it
# is built, so that the banks are clocked with their own flops.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  }
}

# ==============================================================================
# Clock gates and leaf buffers
# ==============================================================================

# Gated flops first. A gate keeps the first group of its flops, and each
# further group goes to a copy of the gate at the group's centre, which
# keeps every gated flop at one depth. The top's tree copies its gates in
# the same way.
set trunk_loads {}
set copies 0
foreach gate $gates {
  $gate disconnect
  set gate_inst [$gate getInst]
  set gated [[$gate_inst findITerm GCLK] getNet]
  set groups [tree_split [clock_flops $gated] $gate_size]

  set drivers [list $gate_inst]
  foreach group [lrange $groups 1 end] {
    set copy [clock_gate_copy $block $gate_inst "[$gate_inst getName]_copy[expr {[llength $drivers] - 1}]"]
    set output [[$copy findITerm GCLK] getNet]
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $output
    }
    lappend drivers $copy
    incr copies
  }

  foreach driver $drivers group $groups {
    foreach {count prefix} $gate_drive {
      if {[llength $group] <= $count} break
    }
    regsub {ICGx[0-9]+_} [[$driver getMaster] getName] $prefix sized
    $driver swapMaster [[ord::get_db] findMaster $sized]
    tree_place $block $driver {*}[tree_centre $group]
    lappend trunk_loads [tree_item [$driver findITerm CLK]]
  }
}
puts "clock_tree: [llength $gates] clock gates and $copies copies drive the gated flops"

set leaves [clock_leaves $block $clock_net clk_leaf $leaf_cell $leaf_size]
lappend trunk_loads {*}$leaves
puts "clock_tree: [llength $leaves] free leaf buffers"

# ==============================================================================
# Trunk
# ==============================================================================

set items $trunk_loads
set level 0
foreach limit $upper_size {
  set upper {}
  set index 0
  foreach group [tree_split $items $limit] {
    lappend upper [tree_buffer $block clk_trunk_${level}_$index $trunk_cell $clock_net $group CLOCK]
    incr index
  }
  puts "clock_tree: [llength $upper] trunk buffers at level $level"
  set items $upper
  incr level
}
if {[llength $items] > 1} {
  set items [list [tree_buffer $block clk_centre $trunk_cell $clock_net $items CLOCK]]
}

# The root stands under the clk pin and drives the centre of the tree down a
# spine, so that no branch starts closer to the pin than another.
set pin_box [$clock_port getBBox]
set root_item [list [lindex $items 0 0] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - 1000}]]
tree_buffer $block clk_root $trunk_cell $clock_net [list $root_item] CLOCK

if {[llength [$clock_net getITerms]] != 1} {
  error "clock_tree: clk still drives [llength [$clock_net getITerms]] pins besides the root"
}
