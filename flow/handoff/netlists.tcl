# ------------------------------------------------------------------------------
# netlists.tcl    Logic and physical netlists of a routed level
# ------------------------------------------------------------------------------

read_db $::env(FINAL_ODB)

# Fill, tap and decap cells have supply pins only and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "netlists: physical-only masters [lsort $physical]"

write_verilog -remove_cells $physical $::env(LOGIC_NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
