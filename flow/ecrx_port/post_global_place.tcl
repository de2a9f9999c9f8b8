# ------------------------------------------------------------------------------
# post_global_place.tcl    Scan chains and spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# About 1% of the partition's cell area, in clusters of 1.75 um2 each. Every
# register gets one within 24 um here, which leaves 6 um of the 30 um goal to
# legalization and repair.
set spare_count  21
set spare_radius 24.0
set spare_region {
  lane0   {g_lane\\\[0\\\].*}
  lane1   {g_lane\\\[1\\\].*}
  lane2   {g_lane\\\[2\\\].*}
  lane3   {g_lane\\\[3\\\].*}
  slot    u_slot/*
  isp     u_isp/*
  port_io u_port_io/*
}
source [file join [file dirname [info script]] .. spares spares.tcl]
