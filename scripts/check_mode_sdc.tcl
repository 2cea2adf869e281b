# The plain SDC of a mode, read without the sign-off command's helper, gives the routed block the worst
# slacks that its header records from the source constraints. MODE, DATABASE, SPEF_SLOW, SPEF_FAST and SDC
# name the mode and the files. CORNERS names the corners loaded in the session: both by default, or one
# alone, as a chip-level session that times hold at the fast corner only loads it; each loaded corner's
# recorded slacks are compared. Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach lib [lsort [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${kit_corner}_nldm_*.lib*] *FAKE*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

set failures 0
if {[llength [info commands at_mean_arrival]] > 0} {
  puts "FAIL: the helper is loaded before the plain SDC"
  incr failures
}
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL: $::env(SDC) does not read in a session with [join $corners { and }] loaded: $message"
  exit 1
}

set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regexp -line {^# Worst slack on the routed block \(ps\): (.*)$} $text -> recorded]} {
  puts "FAIL: $::env(SDC) records no slacks"
  exit 1
}
set compared 0
foreach entry [split $recorded ,] {
  lassign $entry check corner slack
  if {[lsearch -exact $corners $corner] < 0} {
    puts "$::env(MODE) $check $corner: not loaded in this session"
    continue
  }
  incr compared
  set delay [dict get {setup max hold min} $check]
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set measured [get_property $path slack]
  puts [format "%s %s %s: %.2f ps, %.2f ps with the source constraints" $::env(MODE) $check $corner $measured $slack]
  if {abs($measured - $slack) > 0.01} {
    puts [format "FAIL: %s %s %s slack %.2f ps with the plain SDC, %.2f ps with the source" $::env(MODE) $check $corner $measured $slack]
    incr failures
  }
}
if {$compared != 2 * [llength $corners]} {
  puts "FAIL: $compared recorded slacks compared, [expr {2 * [llength $corners]}] expected"
  incr failures
}
puts "check_mode_sdc: $failures failures in $::env(MODE) with [join $corners { and }] loaded"
if {$failures > 0} {
  exit 1
}
