# Parasitics and the Liberty timing model of the routed block at one corner, in a session that loads that
# corner alone: with several corners loaded, the model takes the slow corner's clock-to-output at the fast
# one too. CORNER (slow or fast), DATABASE, SPEF, LIBERTY and HEADER name the corner and the files.

set corner $::env(CORNER)
source [file join [file dirname [info script]] corner_views.tcl]
read_db $::env(DATABASE)

# parasitics of this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set constraints [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] view_constraints.tcl]

# The model is written to a scratch file, and the view keeps its text without the writer's own header,
# so that a rebuild gives the same file.
set scratch $::env(LIBERTY).raw
write_timing_model -library_name pcie_dll_$corner -cell_name pcie_dll $scratch
set input [open $scratch]
set output [open $::env(LIBERTY) w]
puts $output "/* $::env(HEADER) */"
while {[gets $input line] >= 0} {
  if {![regexp {^/\* generated-by: .* \*/$} $line]} {
    puts $output $line
  }
}
close $input
close $output
file delete $scratch
