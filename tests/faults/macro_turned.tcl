# Deliberate test bug: an SRAM turned by 180 degrees in the placed database, for the floorplan check
read_db $::env(DATABASE)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set turned [$block findInst [lindex [lsort $macros] 0]]
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus $status

write_db $::env(DATABASE)
puts "Fault: [$turned getName] turned to R180"
