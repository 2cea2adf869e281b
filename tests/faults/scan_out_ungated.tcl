# Deliberate test bug: scan_out[0] taken past its scan_en gate from a TX FIFO storage flop, which has no reset
# and holds its unknown start value until written, so the reset check must find the port unknown after reset.
# The chain's own last flop would not do: which flop ends a chain follows the placement, and it may be known.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set gate [$block findInst scan_out_gate_0]
if {$gate eq "NULL"} {
  error "no scan_out_gate_0"
}
set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq $gate} {
  error "scan_out\[0\] has no port buffer"
}

set storage ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match "lanes.lane*0*.column.tx.storage*value*" [$inst getName]]} {
    set storage $inst
    break
  }
}
if {$storage eq ""} {
  error "no TX FIFO storage flop"
}
set unknown ""
foreach iterm [$storage getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set unknown [$iterm getNet]
  }
}
if {$unknown eq ""} {
  error "[$storage getName] drives no net"
}

set input [$buffer findITerm A]
$input disconnect
$input connect $unknown

write_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $::env(DATABASE)].v
puts "Fault: [$buffer getName] at scan_out\[0\] fed from [$unknown getName] of [$storage getName], past scan_out_gate_0"
