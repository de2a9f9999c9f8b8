# ------------------------------------------------------------------------------
# eco_finish.tcl    Fill and results of the routed repair
# ------------------------------------------------------------------------------

# Reads the database that eco_route.py wrote, in which only the touched nets
# were routed, fills the rows again and writes the flow variant's results.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)

# The layout is streamed from the DEF, which must hold no routing obstruction
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_DEF)

# Fill, decap, taps and antenna cells carry no logic. Tie cells are CORE_TIEHIGH
# and CORE_TIELOW, and stay: the repaired top's first netlist lost its 167,
# and flat timing then found no instance for their parasitics.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[string match CORE_* $type] && $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
