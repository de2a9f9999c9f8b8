# ------------------------------------------------------------------------------
# eco.tcl    One repair pass on the routed top
# ------------------------------------------------------------------------------

# Each pass times one mode at one corner, as sign-off does. Existing cells stay
# where they are, new cells are legalised, and only nets whose pins changed or
# moved lose their wires; eco_route.py routes them after the last pass.
foreach lib $::env(ECO_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(ECO_LAYER_RC)

# Extraction rewrites every net's wire and moves the ends of some (8,440 of
# 53,264 on the routed top), which the detailed router then reads as markers
# on every net. This session never extracts: it reads a SPEF written by a
# session of its own.
read_spef $::env(ECO_SPEF)

# The port budgets follow the tree's latencies, so the constraints come after
# the parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

proc eco_figures { label } {
  puts [format "eco %s %s: setup %.1f ps, hold %.1f ps, hold tns %.1f ps, slew misses %d" \
    $::env(ECO_PASS) $label [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [sta::max_slew_violation_count]]
}
eco_figures before

# ==============================================================================
# Incremental global route, started before any change
# ==============================================================================

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental

# Each net's pins, with their cell's master, place and orientation
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getOrigin] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers

# Existing cells are locked, so the repair neither moves nor resizes them
set locked {}
set masters [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set cells_before [llength [$block getInsts]]

# ==============================================================================
# Repair
# ==============================================================================

foreach step $::env(ECO_STEPS) {
  switch $step {
    slew {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    }
    ports {
      # The stitching joined an input port straight to its chain's first flop
      # after the flow had buffered the ports
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
          continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if { ![$master isBlock] && ![string match {BUF*} [$master getName]] } {
            set bare 1
          }
        }
        if { $bare } {
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name [regsub -all {[][]} [$bterm getName] _]port_buffer
          puts "eco: buffer at input [$bterm getName]"
        }
      }
    }
    hold {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
    }
    setup {
      # On routed and extracted parasitics: the flow's in the func_SS pass, the
      # slew round's in eco_slew
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }
    default {
      error "eco: unknown step $step"
    }
  }
}

# ==============================================================================
# Legalisation of the new cells
# ==============================================================================

# The repair resizes some locked cells in place, which then overlap their
# neighbours, so those are legalised with the new cells
set resized 0
foreach inst $locked {
  if { [[$inst getMaster] getName] ne [dict get $masters [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco $::env(ECO_PASS): $resized cells resized in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set new_cells [expr { [llength [$block getInsts]] - $cells_before }]

# ==============================================================================
# Wires of the changed nets
# ==============================================================================

set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  lappend touched $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set record [open $::env(ECO_TOUCHED) a]
foreach name $touched {
  puts $record $name
}
close $record
puts "eco $::env(ECO_PASS): $new_cells new cells, [llength $touched] nets to route again"

# ==============================================================================
# Repaired database
# ==============================================================================

# The last pass's database goes to eco_route.py, which routes the touched
# nets with every other net held, and eco_finish.tcl then fills the rows and
# writes the results
write_db $::env(ECO_OUT)
