# Deliberate test bug: scan_out[0] taken from its chain's last flop past the scan_en gate, in the final database
# and its netlist, which leaves the port unknown after reset for the reset check
read_db $::env(DATABASE)
set block [ord::get_db_block]

set gate [$block findInst scan_out_gate_0]
if {$gate eq "NULL"} {
  error "no scan_out_gate_0"
}
set chain_end [[$gate findITerm A] getNet]
set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq $gate} {
  error "scan_out\[0\] has no port buffer"
}
set input [$buffer findITerm A]
$input disconnect
$input connect $chain_end

write_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $::env(DATABASE)].v
puts "Fault: [$buffer getName] at scan_out\[0\] fed from [$chain_end getName], past scan_out_gate_0"
