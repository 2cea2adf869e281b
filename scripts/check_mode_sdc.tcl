# The plain SDC of a mode, read without the sign-off command's helper, gives the routed block the worst
# slacks that its header records from the source constraints. MODE, DATABASE, SPEF_SLOW, SPEF_FAST and SDC
# name the mode and the files. Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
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

set failures 0
if {[llength [info commands at_mean_arrival]] > 0} {
  puts "FAIL: the helper is loaded before the plain SDC"
  incr failures
}
read_sdc $::env(SDC)

set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regexp -line {^# Worst slack on the routed block \(ps\): (.*)$} $text -> recorded]} {
  puts "FAIL: $::env(SDC) records no slacks"
  exit 1
}
foreach entry [split $recorded ,] {
  lassign $entry check corner slack
  set delay [dict get {setup max hold min} $check]
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set measured [get_property $path slack]
  puts [format "%s %s %s: %.2f ps, %.2f ps with the source constraints" $::env(MODE) $check $corner $measured $slack]
  if {abs($measured - $slack) > 0.01} {
    puts [format "FAIL: %s %s %s slack %.2f ps with the plain SDC, %.2f ps with the source" $::env(MODE) $check $corner $measured $slack]
    incr failures
  }
}
puts "check_mode_sdc: $failures failures in $::env(MODE)"
if {$failures > 0} {
  exit 1
}
