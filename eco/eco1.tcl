# ECO 1 on a copy of release 1.0's routed database: the changed registers' cones from the patched RTL's
# netlist, the new owed-credit flops on the clock tree and in the scan chains, and new wires for the
# touched nets only

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)

# libraries at both corners
define_corners slow fast
foreach corner {slow fast} corner_tag {SS FF} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner_tag}_nldm_*.lib*] *FAKE*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}

read_db $::env(DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(EDITS)

# release 1.0's cells, where they stand
set release {}
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# routing as the route stage set it
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

remove_fillers
global_route -start_incremental

# nets of the edit list; the database keeps the netlist's brackets escaped
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc qn_net {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [odb_name ${name}_qn]]
    [$inst findITerm QN] connect $net
  }
  return $net
}

proc edit_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      return [qn_net $name]
    }
    routed {
      foreach candidate [list $name [odb_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "no routed net $name"
    }
    default {
      error "no boundary of kind $kind in this ECO: $reference"
    }
  }
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

# new registers, as scan flops
set added_flops {}
foreach entry $eco_added {
  lassign $entry name master reference
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [odb_name $name]]
  [$flop findITerm QN] connect [odb::dbNet_create $block [odb_name ${name}_qn]]
  lappend added_flops $flop
}

# cone gates
set added_gates {}
foreach entry $eco_gates {
  set pins [lassign $entry name master]
  set gate [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    set net [edit_net $reference]
    [$gate findITerm $pin] connect $net
    touch $net
  }
  lappend added_gates $gate
}

foreach entry $eco_added {
  lassign $entry name master reference
  set net [edit_net $reference]
  [[$block findInst [odb_name $name]] findITerm D] connect $net
  touch $net
}

# changed inputs of registers, clock gates and SRAMs
set old_inputs {}
foreach entry $eco_rewired {
  lassign $entry name pin_name reference
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set pin [$inst findITerm $pin_name]
  lappend old_inputs [$pin getNet]
  touch [$pin getNet]
  $pin disconnect
  set net [edit_net $reference]
  $pin connect $net
  touch $net
}

# Sweep the gates that the old inputs leave without a load. A net that keeps a port, an input pin or a
# driver with another used output stays.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set gone {}
set pending $old_inputs
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $gone $net] || [has_load $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set sweepable 1
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[string match *DF* [$master getName]] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
      set sweepable 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [has_load [$iterm getNet]]} {
        set sweepable 0
      }
    }
  }
  if {!$sweepable} {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend pending $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  dict set gone $net 1
  odb::dbNet_destroy $net
}
set removed [lsort $removed]
set handle [open $output/removed_cells.txt w]
puts $handle [join $removed "\n"]
close $handle
global_connect

# Start each new cell at the mean of its placed neighbours, release 1.0's cells first, then spread
# through the cone; detailed placement then legalizes them.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$iterm isOutputSignal] || [$other isOutputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set added [concat $added_flops $added_gates]
set positions {}
foreach inst $added {
  dict set positions [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $positions $name]} {
        set point [dict get $positions $name]
        if {$point eq ""} {
          continue
        }
      } else {
        set point [$other getLocation]
      }
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $added {
  set point [dict get $positions [$inst getName]]
  if {$point eq ""} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Clock and scan of the new flops, from the nearest leaf buffer and the nearest flop of the same module
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $release [$inst getName]]} {
    lappend release_flops $inst
  }
}

proc nearest_flops {inst prefix} {
  global release_flops
  set found {}
  foreach other $release_flops {
    if {[string match $prefix* [$other getName]]} {
      lappend found [list [distance $inst $other] $other]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc module_of {name} {
  return [join [lrange [split $name .] 0 end-1] .].
}

# Each new flop hangs on the nearest leaf buffer of the clk_core tree, two new flops a leaf at most, so that
# the leaf's load, slew and arrival at the flops it already clocks stay near those of the tree as built.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_core [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
set leaf_added {}
foreach flop $added_flops {
  set ranked [lsort -integer -index 0 [lmap leaf $leaves {list [distance $flop [lindex $leaf 1]] {*}$leaf}]]
  foreach entry $ranked {
    set clock [lindex $entry 1]
    if {![dict exists $leaf_added [$clock getName]] || [dict get $leaf_added [$clock getName]] < 2} {
      break
    }
  }
  dict incr leaf_added [$clock getName]
  [$flop findITerm CLK] connect $clock
  touch $clock
  puts "ECO clock: [$flop getName] on [$clock getName]"
}

# The new flops join the chains in pairs behind a nearby flop, so that every later flop of the chain keeps
# its parity: the scan flop has only QN, and each flop inverts the chain.
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $added_flops]
set single {}
if {[llength $ordered] % 2} {
  set single [lindex $ordered end]
  set ordered [lrange $ordered 0 end-1]
}
set enable_loads {}
foreach {first second} $ordered {
  set host [lindex [nearest_flops $first [module_of [$first getName]]] 0]
  set chain [[$host findITerm QN] getNet]
  set enable [[$host findITerm SE] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || ([string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A")} {
      lappend next $iterm
    }
  }
  [$first findITerm SI] connect $chain
  [$second findITerm SI] connect [[$first findITerm QN] getNet]
  foreach iterm $next {
    $iterm disconnect
    $iterm connect [[$second findITerm QN] getNet]
  }
  dict lappend enable_loads [$enable getName] $first $second
  foreach net [list $chain [[$first findITerm QN] getNet] [[$second findITerm QN] getNet]] {
    touch $net
  }
  puts "ECO scan: [$first getName] and [$second getName] behind [$host getName]"
}

# An odd flop joins alone. Its chain then has one more inversion with one more flop, so a shift still
# comes out inverted exactly when the chain's length is odd.
if {$single ne ""} {
  set host [lindex [nearest_flops $single [module_of [$single getName]]] 0]
  set chain [[$host findITerm QN] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || ([string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A")} {
      lappend next $iterm
    }
  }
  [$single findITerm SI] connect $chain
  foreach iterm $next {
    $iterm disconnect
    $iterm connect [[$single findITerm QN] getNet]
  }
  dict lappend enable_loads [[[$host findITerm SE] getNet] getName] $single
  foreach net [list $chain [[$single findITerm QN] getNet]] {
    touch $net
  }
  puts "ECO scan: [$single getName] behind [$host getName]"
}

# The new flops take scan_en through buffers of their own, six flops a buffer, on each enable net that
# they join, so that the enable tree as built sees one more load for every six.
set enable_count 0
set enable_groups {}
dict for {enable_name flops} $enable_loads {
  for {set first 0} {$first < [llength $flops]} {incr first 6} {
    lappend enable_groups $enable_name [lrange $flops $first [expr {$first + 5}]]
  }
}
foreach {enable_name flops} $enable_groups {
  set enable [$block findNet $enable_name]
  incr enable_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_scan_enable_buffer_$enable_count]
  set buffered [odb::dbNet_create $block eco1_scan_enable_$enable_count]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $buffered
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm SE] connect $buffered
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  lappend added_gates $buffer
  touch $enable
  touch $buffered
}
global_connect

# Legalize with release 1.0's cells locked, then give them back their status.
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $release [$inst getName]] 1]
  }
}
check_placement

# Drive of the new cells, with margin on placement parasitics. Release 1.0's cells and nets are held, so
# that only new cells are resized and only new nets buffered.
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set new_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set new_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $release [$inst getName]] 1]
  }
}
check_placement
set added_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]] && [lsearch -exact $added_flops $inst] < 0} {
    lappend added_gates $inst
  }
}

# cells that moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] && [lindex [dict get $release $name] 0] ne [$inst getLocation]} {
    lappend moved $name
  }
}

# new wires for the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $output/reports
detailed_route -output_drc $output/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}
check_placement
global_connect

# Setup repair of the new gates alone: the lowest Vt of the same cell keeps the footprint, so the wires stay.
# Timing reads the written parasitics at each corner, as the project's checks do.
file mkdir $output
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/6_final.spef
read_spef -corner slow $output/6_final.spef
read_spef -corner fast $output/6_final.spef
set gate_pins [get_pins -of_objects [get_cells [lmap gate $added_gates {$gate getName}]]]
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set late [find_timing_paths -path_delay max -scenes slow -through $gate_pins -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  set count [llength $swapped]
  foreach path $late {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {[lsearch -exact $added_gates $inst] < 0 || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> cell]} {
        continue
      }
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
      lappend swapped [$inst getName]
    }
  }
  if {[llength $swapped] == $count} {
    break
  }
}
puts "ECO setup repair: [llength $swapped] new gates to SLVT, worst slack through new gates\
  [format %.1f [get_property [lindex [find_timing_paths -path_delay max -scenes slow -through $gate_pins] 0] slack]] ps"

# figures
set added [concat $added_flops $added_gates]
puts "ECO figures: [llength $added] cells added ([llength $added_flops] flops, [llength $added_gates] gates),\
  [llength $removed] removed, [llength $moved] moved, [dict size $touched] nets rerouted"
foreach name $removed {
  puts "ECO removed: $name"
}
foreach name $moved {
  puts "ECO moved: $name"
}

# results
write_db $output/6_final.odb
write_def $output/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/6_final.v
