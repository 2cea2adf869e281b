# Release 2.0's hook after global placement: release 1.0's scan stitching, then the spare cells
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
