source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] placement_gate.tcl]
