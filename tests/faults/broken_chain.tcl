# Deliberate test bug: one scan flop's SI left open in the final database, which breaks its chain for the scan
# shift simulation
read_db $::env(DATABASE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect

write_db $::env(DATABASE)
puts "Fault: SI of [$flop getName] left open"
