# Extracts the routed database DATABASE and writes its parasitics to SPEF
source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
