# ------------------------------------------------------------------------------
# post_global_place.tcl    Keep-out back, scan chains and scan_en tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] keepout_restore.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
