# Deliberate test bug: a functional flop taken off its scan chain in the placed database, its SI tied low as a
# spare flop's would be, and its chain closed around it, so that the floorplan check must count one scan flop
# outside the chains
read_db $::env(DATABASE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set previous [[$flop findITerm SI] getNet]
set next_net [[$flop findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $previous
  }
}
[$flop findITerm SI] disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] fault_unchained_tie]
set low [odb::dbNet_create $block fault_unchained_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] connect $low
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED

write_db $::env(DATABASE)
puts "Fault: [$flop getName] taken off its chain"
