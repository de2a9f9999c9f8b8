# ------------------------------------------------------------------------------
# scan_enable.tcl    Balanced buffer tree for the scan enable
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] buffer_tree.tcl]

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
set net   [$port getNet]
if {$net eq "NULL"} {
  error "scan_enable: port scan_en drives no net"
}

# ==============================================================================
# Placer's buffers
# ==============================================================================

# Timing-driven global placement repairs the slew of scan_en by cutting its
# Steiner tree wherever the load grows too large. On a net that spans the
# partition this leaves about 25 buffers in series, each driving some 20 flops
# and the next one. They come out here, with the port buffer, and every load
# goes onto the new tree.
set buffers {}
set loads   {}
set queue   [list $net]
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}

foreach inst $buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set items [lmap iterm $loads {tree_item $iterm}]
puts "scan_enable: [llength $buffers] buffers removed, [llength $loads] loads"

# ==============================================================================
# Tree
# ==============================================================================

# Loads per leaf buffer and per buffer above, halving across the partition
set leaf_size  24
set upper_size {8 8 8}
set leaf_cell  BUFx6f_ASAP7_75t_R
set upper_cell BUFx12_ASAP7_75t_R

set index 0
set level_items {}
foreach group [tree_split $items $leaf_size] {
  lappend level_items [tree_buffer $block scan_en_leaf_$index $leaf_cell $net $group]
  incr index
}
puts "scan_enable: $index leaf buffers"

set level 0
foreach limit $upper_size {
  set upper {}
  set index 0
  foreach group [tree_split $level_items $limit] {
    lappend upper [tree_buffer $block scan_en_trunk_${level}_$index $upper_cell $net $group]
    incr index
  }
  puts "scan_enable: $index buffers at level $level"
  set level_items $upper
  incr level
  if {[llength $level_items] == 1} break
}
if {[llength $level_items] > 1} {
  error "scan_enable: [llength $level_items] buffers left at the top of the tree"
}

# The port buffer stands under the pin
set pin_box [$port getBBox]
set root_item [list [lindex $level_items 0 0] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - 1000}]]
tree_buffer $block scan_en_root $upper_cell $net [list $root_item]

if {[llength [$net getITerms]] != 1} {
  error "scan_enable: scan_en still drives [llength [$net getITerms]] pins besides the root"
}
