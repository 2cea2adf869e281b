# Timing of a routed database in one mode at both corners, on its extraction: the whole block, and the paths
# through the cells and registers that ECO 1 added or rewired

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

define_corners slow fast
foreach corner {slow fast} corner_tag {SS FF} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner_tag}_nldm_*.lib*] *FAKE*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}

read_db $::env(DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints $::env(MODE).sdc]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(EDITS)

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

# pins of the ECO's cells and registers
set gate_pins {}
foreach entry $eco_gates {
  lappend gate_pins {*}[get_pins -quiet [lindex $entry 0]/*]
}
set register_inputs {}
set register_outputs {}
foreach entry [concat $eco_added $eco_rewired] {
  set name [odb_name [lindex $entry 0]]
  lappend register_inputs {*}[get_pins -quiet $name/D] {*}[get_pins -quiet $name/SI]
}
foreach entry $eco_added {
  lappend register_outputs {*}[get_pins -quiet [odb_name [lindex $entry 0]]/QN]
}

proc worst {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [format "%.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach corner {slow fast} {
  foreach delay {max min} check {setup hold} {
    puts "ECO timing: $::env(MODE) $corner $check whole block [worst $corner $delay]"
    if {[llength $gate_pins] == 0} {
      continue
    }
    puts "ECO timing: $::env(MODE) $corner $check through new gates [worst $corner $delay -through $gate_pins]"
    puts "ECO timing: $::env(MODE) $corner $check into ECO registers [worst $corner $delay -to $register_inputs]"
    puts "ECO timing: $::env(MODE) $corner $check from new registers [worst $corner $delay -through $register_outputs]"
  }
}

report_check_types -max_slew -max_capacitance -violators
