# ------------------------------------------------------------------------------
# post_global_place.tcl    Keep-out back, scan chains, scan_en tree, spares
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] keepout_restore.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# About 1% of the top's cell area, in clusters of 1.75 um2 each. Every
# register, the boundary band and reset control included, gets one within
# 24 um here, which leaves 6 um of the 30 um goal to legalization and repair.
set spare_count  42
set spare_radius 24.0
set spare_region {
  decoder   u_decoder/*
  scheduler u_scheduler/*
  apb       u_apb_regs/*
  counters  u_err_counters/*
}
source [file join [file dirname [info script]] .. spares spares.tcl]
