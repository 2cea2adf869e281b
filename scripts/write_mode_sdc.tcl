# A mode's constraints as plain SDC, with the port delays and reference pins that the sign-off command's
# helper resolves on the routed block written out, and the worst slacks that they give there. MODE names the
# mode, DATABASE the database, SPEF_SLOW and SPEF_FAST the parasitics, SDC the file and HEADER its first line.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

# both corners, so that each reference pin is the register nearest the mean at both
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib [lsort [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${kit_corner}_nldm_*.lib*] *FAKE*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}
read_db $::env(DATABASE)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints $::env(MODE).sdc]
set_propagated_clock [all_clocks]

# the worst slacks go into the file, so that a reader of the plain SDC can see that it times alike
set slacks {}
foreach {check delay} {setup max hold min} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [format "%s %s %.2f" $check $corner [get_property $path slack]]
  }
}

set scratch $::env(SDC).raw
write_sdc -digits 4 $scratch
set input [open $scratch]
set output [open $::env(SDC) w]
puts $output "# $::env(HEADER)"
puts $output "# Worst slack on the routed block (ps): [join $slacks {, }]"
# set_driving_cell names the cell without its library, so that a session with one corner's libraries
# loaded, the slow or the fast one alone, finds the same buffer there
while {[gets $input line] >= 0} {
  if {![regexp {^# (generated-by|libraries): } $line]} {
    regsub {^(set_driving_cell) -library [^ ]+ } $line {\1 } line
    puts $output $line
  }
}
close $input
close $output
file delete $scratch
