# The placed design and the flow's settings against the floorplan and scan targets: utilization, macro
# keep-outs and orientation, pin sides and lane order, scan chains and routing layers.
# DATABASE names the database, CONFIG the flow settings, UTILIZATION the allowed range "low high" in percent.
# Exits 1 on any failure.

source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc um {value} {
  ord::dbu_to_microns $value
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $::env(UTILIZATION) low high
puts [format "utilization %.1f%% (cells and macros %.0f um2 over core %.0f um2), allowed %s to %s" $utilization $cell_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s to %s" $utilization $low $high]
}

# macros: R0 or MY only, every pin edge facing its pair's channel, a 1 um keep-out free of cells
set keep_out [ord::microns_to_dbu 1.0]
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro [$macro getName] has orientation $orient"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] + $keep_out && [$halo xMin] - $keep_out < [$box xMax]
        && [$box yMin] < [$halo yMax] + $keep_out && [$halo yMin] - $keep_out < [$box yMax]} {
      fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}
# each MY buffer SRAM faces the nearest R0 one east of it across a channel, and the two belong to different
# banks (one half of each)
set pairs 0
foreach west $macros {
  if {[[$west getMaster] getName] ne "fakeram_256x64" || [$west getOrient] ne "MY"} {
    continue
  }
  set facing ""
  foreach east $macros {
    if {[[$east getMaster] getName] eq "fakeram_256x64" && [$east getOrient] eq "R0"
        && [[$east getBBox] xMin] >= [[$west getBBox] xMax]
        && ($facing eq "" || [[$east getBBox] xMin] < [[$facing getBBox] xMin])} {
      set facing $east
    }
  }
  if {$facing eq ""} {
    fail "SRAM [$west getName] faces no R0 SRAM"
    continue
  }
  set channel [um [expr {[[$facing getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 8.0 || $channel > 16.0} {
    fail "SRAMs [$west getName] / [$facing getName] have a channel of $channel um"
  }
  if {[[$west findITerm "addr_in\[0\]"] getNet] eq [[$facing findITerm "addr_in\[0\]"] getNet]} {
    fail "SRAMs [$west getName] / [$facing getName] face each other from one bank"
  }
  incr pairs
}
if {$pairs != 4} {
  fail "found $pairs face-to-face SRAM pairs, expected 4"
}

# pins: sides, clocks at the centres, lanes west to east
set die [$block getDieArea]
set die_width [um [$die dx]]
proc side {term} {
  global die
  set box [$term getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set lane_span {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set where [side $term]
  set want ""
  switch -glob -- $name {
    pipe_* { set want bottom }
    pclk - rst_pclk_n { set want bottom }
    tl_* { set want top }
    clk_core - clk_cfg - rst_core_n - rst_cfg_n { set want top }
    cfg_* { set want right }
    scan_* { set want left }
  }
  if {$want eq ""} {
    fail "port $name has no planned side"
  } elseif {$where ne $want} {
    fail "port $name is on the $where edge, planned $want"
  }
  if {$name in {clk_core clk_cfg pclk}} {
    set x [um [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]]
    if {abs($x - $die_width / 2.0) > 10.0} {
      fail "clock port $name is [format %.1f $x] um along its edge, not at the centre"
    }
  }
  set lane -1
  foreach {bus width} {pipe_tx_data 32 pipe_rx_data 32 pipe_tx_datak 4 pipe_rx_datak 4 pipe_tx_deemph 18 pipe_rx_status 3} {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
      set lane [expr {$bit / $width}]
    }
  }
  if {$lane >= 0} {
    set x [um [[$term getBBox] xMin]]
    if {![dict exists $lane_span $lane]} {
      dict set lane_span $lane [list $x $x]
    }
    lassign [dict get $lane_span $lane] west east
    dict set lane_span $lane [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  if {[lindex [dict get $lane_span $lane] 1] >= [lindex [dict get $lane_span [expr {$lane + 1}]] 0]} {
    fail "PIPE lane $lane is not west of lane [expr {$lane + 1}]"
  }
}

# scan chains: from scan_in[k] through SI and QN to scan_out[k], one clock each, every scan flop once, and each
# scan output gated by scan_en
set chain_clocks {}
foreach {clock chains} {clk_core {0 1 2 3 4 5 6 7 8 9} pclk {10 11 12 13} clk_cfg {14 15}} {
  foreach chain $chains {
    dict set chain_clocks $chain $clock
  }
}
proc clock_of {net depth} {
  if {$depth > 64} { return "" }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [$term getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input {CLK A} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          return [clock_of [$pin getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}
# inversions from the scan_en port to a net through its buffer tree, or "" off the tree
proc scan_enable_parity {net depth} {
  if {$depth > 64} { return "" }
  foreach term [$net getBTerms] {
    if {[$term getName] eq "scan_en"} { return 0 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
    set parity [scan_enable_parity [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    if {$parity eq ""} { return "" }
    return [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
  }
  return ""
}
proc scan_enable_gate {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $input && [$iterm getNet] ne "NULL"} {
      return [expr {[scan_enable_parity [$iterm getNet] 0] eq "0"}]
    }
  }
  return 0
}
proc through_buffers {net {gated 0}} {
  # the scan path may pass buffers and inverter pairs that repair inserted, and the output's scan_en gate
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match AND2* $master] && [scan_enable_gate $inst $iterm]} {
        lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] 1]
      } else {
        lappend loads [list $iterm $gated]
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend loads [list $term $gated]
    }
  }
  return $loads
}
# Spare flops (spare_*) stay off the chains with every input, clock and scan enable included, on their
# group's tie-low cell.
set scan_flops 0
set scan_enable_loads 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
    continue
  }
  incr spare_flops
  foreach pin {CLK SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare flop [$inst getName] has $pin off a tie-low cell"
    }
  }
}
puts "scan flops: $scan_flops in chains, $spare_flops spare flops off the chains"
set visited 0
dict for {chain clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next ""
    foreach load [through_buffers $net] {
      lassign $load pin gated
      if {[string match "*dbBTerm*" $pin]} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set next end
          if {!$gated} {
            fail "scan_out\[$chain\] is not gated by scan_en"
          }
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq "end" || $next eq ""} {
      break
    }
    incr length
    set last $next
    set flop_clock [clock_of [[$next findITerm CLK] getNet] 0]
    if {$flop_clock ne $clock} {
      fail "chain $chain ($clock) holds [$next getName] of $flop_clock"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "end"} {
    fail "chain $chain breaks after $length flops"
  }
  if {$last ne "" && [string match *meta* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr visited $length
  puts "chain $chain ($clock): $length flops"
}
if {$visited != $scan_flops} {
  fail "chains hold $visited flops of $scan_flops scan flops"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "flop [$inst getName] is not a scan flop"
  }
}

# routing layers
# a derivative's settings include release 1.0's
set settings ""
set setting_files [list $::env(CONFIG)]
while {[llength $setting_files] > 0} {
  set setting_files [lassign $setting_files file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  append settings $text
  foreach {match included} [regexp -all -inline -line {^include\s+\$\(PROJECT_DIR\)/(\S+)} $text] {
    lappend setting_files $included
  }
}
if {![regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer] || $top_layer ne "M7"} {
  fail "the flow's top routing layer is not M7"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} {
        fail "signal pin [$term getName] on $layer"
      }
    }
  }
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
