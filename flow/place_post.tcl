# Sourced after global placement (POST_GLOBAL_PLACE_TCL).
source [file join [file dirname [info script]] through_bus.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
