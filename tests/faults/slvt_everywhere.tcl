# Deliberate test bug: every standard cell that has an SLVT twin swapped to it in the final database, for the
# target check's SLVT share
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}

write_db $::env(DATABASE)
puts "Fault: $swapped of $cells standard cells swapped to SLVT"
