# After the tree: the early sinks get a branch of their own from the clock port, clk_cfg is delayed to
# clk_core's latency, the constraints are read again with the built tree, timing is repaired and the cells
# are legalized.

global early_sinks

# offsets are stated at the slow corner, the first of the flow's corners
proc rising_arrival {pin} {
  set scene {}
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set scene [list -scene [lindex $::env(CORNERS) 0]]
  }
  with_output_to_variable text { report_arrival {*}$scene $pin }
  set best ""
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set best [expr {($early + $late) / 2.0}]
    }
  }
  return $best
}

# every net of the tree below the named net
proc clock_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean arrival at the scan flops of a tree
proc mean_leaf_arrival {root} {
  set total 0.0
  set count 0
  foreach net [clock_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set time [rising_arrival [get_pins [pin_name $iterm]]]
        if {$time ne ""} {
          set total [expr {$total + $time}]
          incr count
        }
      }
    }
  }
  expr {$total / max($count, 1)}
}

estimate_parasitics -placement
set block [ord::get_db_block]
set leaf_means {}
foreach sink $early_sinks {
  set net_name [lindex $sink 2]
  if {![dict exists $leaf_means $net_name]} {
    dict set leaf_means $net_name [mean_leaf_arrival [$block findNet $net_name]]
    puts [format "Skew table: mean leaf arrival of %s %.1f ps" $net_name [dict get $leaf_means $net_name]]
  }
}

# The early sinks hang on a branch of their own that leaves the root at the port, so that no stub loads the
# trunk: every stub on an upper level delays all the leaves and eats the insertion budget. The branch is a
# buffer at the port driving one buffer at each sink pin. Delay cells then go in ahead of each pin's buffer
# while each brings the pin nearer its offset.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set pin_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set branches {}
foreach net_name [dict keys $leaf_means] {
  set root [$block findNet $net_name]
  lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found port_x port_y
  set trunk [odb::dbInst_create $block $trunk_master "clock_early_root_$net_name"]
  set branch [odb::dbNet_create $block "clock_early_branch_$net_name"]
  $branch setSigType CLOCK
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $branch
  $trunk setLocation $port_x [expr {$port_y - 3000}]
  $trunk setPlacementStatus PLACED
  dict set branches $net_name $branch
}

set index 0
set feeds {}
foreach sink $early_sinks {
  lassign $sink name pin net_name offset
  set sink_pin [[$block findInst $name] findITerm $pin]
  lassign [$sink_pin getAvgXY] found sink_x sink_y
  set buffer [odb::dbInst_create $block $pin_master "clock_early_buffer_$index"]
  set local [odb::dbNet_create $block "clock_early_$index"]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  [$buffer findITerm A] connect [dict get $branches $net_name]
  $sink_pin connect $local
  $buffer setLocation $sink_x $sink_y
  $buffer setPlacementStatus PLACED
  lappend feeds $buffer
  incr index
}
global_connect
estimate_parasitics -placement

set now {}
dict for {net_name mean} $leaf_means {
  dict set now $net_name [mean_leaf_arrival [$block findNet $net_name]]
  puts [format "Skew table: leaves of %s at %.1f ps with the branch in place" $net_name [dict get $now $net_name]]
}

set stages 0
foreach sink $early_sinks buffer $feeds {
  lassign $sink name pin net_name offset
  set target [expr {[dict get $now $net_name] + $offset}]
  set sink_pin "$name/$pin"
  lassign [$buffer getLocation] x y
  set count 0
  set arrival [rising_arrival [get_pins $sink_pin]]
  while {$count < 12 && $arrival < $target} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "clock_early_delay_$stages"]
    set delayed [odb::dbNet_create $block "clock_early_delayed_$stages"]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $input connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [rising_arrival [get_pins $sink_pin]]

    # a cell that overshoots further than the pin stood short comes out again
    if {$later - $target > $target - $arrival} {
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set arrival $later
    incr stages
    incr count
  }

  # a delay cell moves a pin by about 20 ps, so the pin's buffer is then sized for the last few
  set best [$buffer getMaster]
  set best_error [expr {abs($arrival - $target)}]
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f} {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    set trial [rising_arrival [get_pins $sink_pin]]
    if {abs($trial - $target) < $best_error} {
      set best_error [expr {abs($trial - $target)}]
      set best [$buffer getMaster]
      set arrival $trial
    }
  }
  $buffer swapMaster $best
  estimate_parasitics -placement
  puts [format "Skew table: %s at %.1f ps, offset %.1f ps (table %d), %d delay cells" $sink_pin $arrival \
    [expr {$arrival - [dict get $now $net_name]}] $offset $count]
}
global_connect

# clk_cfg is balanced to clk_core, since every path between them is a single-cycle path: delay cells go in at
# its root until the means of their leaves lie within 10 ps
set cfg_port_net [$block findNet clk_cfg]
set core_mean [mean_leaf_arrival [$block findNet clk_core]]
for {set stage 0} {$stage < 12} {incr stage} {
  set gap [expr {$core_mean - [mean_leaf_arrival $cfg_port_net]}]
  puts [format "Balance: clk_cfg leaves %.1f ps ahead of clk_core" $gap]
  if {$gap < 10.0} {
    break
  }
  set delay [odb::dbInst_create $block $delay_master "clock_cfg_delay_$stage"]
  set below [odb::dbNet_create $block "clock_cfg_delayed_$stage"]
  $below setSigType CLOCK
  foreach iterm [$cfg_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$delay findITerm A] connect $cfg_port_net
  [$delay findITerm Y] connect $below
  lassign [[lindex [$cfg_port_net getBTerms] 0] getFirstPinLocation] found x y
  $delay setLocation $x [expr {$y - 2000}]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
}
global_connect

set ::clock_tree_built 1
source $::env(SIGNOFF_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# scan_en is a constant in both modes, so the timer gives its buffer tree no slew and repair passes it by,
# or sizes it down (runs 018 and 019 had an INVx1 into 13 loads at 334 to 343 ps). The tree is repaired
# with the constant lifted, then held, so that later repairs leave it as it is.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

proc scan_enable_tree {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[scan_enable_tree [$output getNet]]
      }
    }
  }
  return $cells
}
set scan_enable_cells [scan_enable_tree [[ord::get_db_block] findNet scan_en]]
puts "scan_en tree: [llength $scan_enable_cells] buffers and inverters held"
foreach inst $scan_enable_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
