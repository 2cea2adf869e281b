# Deliberate test bug: a spare flop's clock pin moved from its tie-low cell to a leaf of the clk_core tree in
# the placed database
read_db $::env(DATABASE)
set block [ord::get_db_block]

set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no spare flop"
}
set clock ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
[[$spare findITerm CLK] getNet] setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock

write_db $::env(DATABASE)
puts "Fault: CLK of [$spare getName] on [$clock getName]"
