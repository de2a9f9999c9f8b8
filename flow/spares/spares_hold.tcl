# ------------------------------------------------------------------------------
# spares_hold.tcl    Spare flops dont_touch once the tree is built
# ------------------------------------------------------------------------------

# The tree builder moves sinks between nets, which a dont_touch flop forbids
# (ODB-0370), so the spare flops are held only from here on.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spares: $held spare flops held"
