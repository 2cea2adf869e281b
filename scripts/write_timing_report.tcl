# Worst setup paths of a placed or routed database by class: register to register per unit, SRAM reads and
# writes, port paths and clock crossings, at the slow corner in func. DATABASE and REPORT name the files.

source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
set tree_built [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)}]
set ::clock_tree_built $tree_built
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# with a built tree, clocks are propagated and their wires estimated on M5 as the tree was built
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
# a routed database is extracted, a placed one estimated
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# one line a path: slack, ends, depth, distance between its ends
proc path_line {class path} {
  global block report
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  set distance ""
  set ends {}
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      set term [$block findBTerm [get_full_name $pin]]
      lappend ends [lrange [$term getFirstPinLocation] 1 2]
    } else {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [$inst getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  lassign $ends from to
  set distance [ord::dbu_to_microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
  puts $report [format "%-22s %8.1f  depth %2d  span %6.1f um  %s -> %s" $class \
    [get_property $path slack] [expr {$depth - 1}] $distance [get_full_name $start] [get_full_name $end]]
}

proc worst {class count args} {
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    path_line $class $path
  }
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
set registers [all_registers -edge_triggered]
set flops [all_registers -edge_triggered -cells]

with_output_to_variable total { report_tns -digits 1 }
with_output_to_variable worst_hold { report_worst_slack -min -digits 1 }
puts $report "[string trim $total], hold [string trim $worst_hold]\n"

puts $report "worst setup slack by clock (ps)"
foreach clock {clk_core clk_cfg pclk} {
  worst $clock 1 -to [get_clocks $clock]
}

puts $report "\nregister to register, by unit of the endpoint"
foreach unit {lanes transmit_link receive transmit ltssm ordered_sets pipe_control pipe_outputs registers event_counters microsecond_tick} {
  set ends [get_cells -quiet -filter "is_sequential" $unit.*]
  if {[llength $ends] == 0} {
    continue
  }
  worst $unit 3 -from [all_registers -clock_pins] -to $ends
}

puts $report "\nSRAM reads and writes"
worst sram_read 5 -from [get_cells -filter "ref_name =~ fakeram*" *]
worst sram_write 5 -to [get_cells -filter "ref_name =~ fakeram*" *]

puts $report "\nport paths"
worst input 5 -from [all_inputs]
worst output 5 -to [all_outputs]

puts $report "\nclock crossings"
worst pclk_to_core 3 -from [get_clocks pclk] -to [get_clocks clk_core]
worst core_to_pclk 3 -from [get_clocks clk_core] -to [get_clocks pclk]
worst cfg_to_core 3 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
worst core_to_cfg 3 -from [get_clocks clk_core] -to [get_clocks clk_cfg]

puts $report "\nworst hold slack (ps)"
foreach path [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "hold %8.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# cell shares
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match *_L $name]} { incr lvt }
}
puts $report [format "\ncells %d, SLVT %.1f%%, LVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $lvt / $cells}]]
close $report
