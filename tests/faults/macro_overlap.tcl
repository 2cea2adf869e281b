# Deliberate test bug: an SRAM moved onto another in the placed database, for the placed-design check
read_db $::env(DATABASE)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
lassign [lsort $macros] fixed moved
set fixed [$block findInst $fixed]
set moved [$block findInst $moved]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$fixed getLocation]
$moved setPlacementStatus $status

write_db $::env(DATABASE)
puts "Fault: [$moved getName] placed on [$fixed getName]"
