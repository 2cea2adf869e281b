# Scan chains by location within each clock domain. A flop's domain is the clock port found by walking back
# from its CLK pin through buffers and clock gates. Chains of a domain split its flops in equal parts in a
# serpentine order over the strip, and no chain ends on the first stage of a synchronizer.

set block [ord::get_db_block]

set scan_chain_clocks {
  clk_core {0 1 2 3 4 5 6 7 8 9}
  pclk {10 11 12 13}
  clk_cfg {14 15}
}

proc driving_clock {net depth} {
  if {$depth > 64} {
    return ""
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [$term getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [driving_clock [$pin getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [driving_clock [[$inst findITerm CLK] getNet] 0]
  if {![dict exists $scan_chain_clocks $clock]} {
    error "flop [$inst getName] has no known clock ($clock)"
  }
  dict lappend flops $clock $inst
}

# serpentine order in bands of 10 um
proc place_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / 10.0)}]
  set along [ord::dbu_to_microns $x]
  if {$band % 2} {
    set along [expr {100000.0 - $along}]
  }
  return [format "%04d %012.3f" $band $along]
}

proc first_stage {inst} {
  string match *meta* [$inst getName]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# a scan output leaves the constant that the RTL gave it, which other ports may share
proc rewire_output {name net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old eq "NULL"} {
    return
  }
  # a constant that stays for its other loads takes a name that is no longer the port's
  if {[$old getName] eq $name} {
    $old rename "[regsub -all {[][]} $name _]constant"
  }
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}

# output gates
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]

foreach {clock chains} $scan_chain_clocks {
  set ordered [lsort -command {apply {{a b} {string compare [place_key $a] [place_key $b]}}} [dict get $flops $clock]]
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # move a synchronizer's first stage away from the chain's end
    while {[first_stage [lindex $members end]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The port takes the last QN gated by scan_en, through an AND2 and a port buffer at the pin. In functional
    # mode it then holds 0, where the last flop may be one without a reset, and shows no functional toggling.
    set term [$block findBTerm "scan_out\[$chain\]"]
    lassign [$term getFirstPinLocation] found pin_x pin_y
    set x [expr {max($pin_x, [$core xMin])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $gate setLocation [expr {$x + [$buffer_master getWidth]}] $y
    $gate setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    rewire_output "scan_out\[$chain\]" $buffered
    puts "Scan chain $chain ($clock): [llength $members] flops"
  }
}
global_connect
