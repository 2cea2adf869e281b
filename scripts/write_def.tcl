# Writes the layout database DATABASE as the DEF file DEF
source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
write_def $::env(DEF)
