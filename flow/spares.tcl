# Spare cells for a later metal-only change (doc/plan.rst, "Derivative: spare cells"), after global placement
# and after the scan chains are stitched, so that no chain takes a spare. Every spare is named spare_*, which
# is how the project's checks know them.
#
# A group holds the mix of ECO 1's edit list (its 437 cells were 18% inverters, 13% flops, 11% AO32, 9% OR2,
# 8% full adders, 7% AND2, 6% NOR2 and OA332, OA21, AO21 and XOR2 after them), with the flops as SDFHx1,
# the scan twin of the DFFHQNx1 that the edit list used, so that a used spare flop can join a chain. Each
# group has its own TIELO, which holds every input of the group low, the spare flops' clock and scan enable
# too, so that the clock tree and the chains stay those of the function. Gates, ties and their nets are held
# from repair (dont_touch); the spare flops are left free, because a dont_touch flop stops the tree builder.
#
# The groups come to about 0.5% of the standard-cell area. They are spread in proportion to the logic: the
# cells are walked in a serpentine over four bands of the core, and group i sits at the cell where the walk's
# cumulative area reaches (i + 1/2) of the total over the number of groups. The detailed placer legalizes
# them beside that cell.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

set spare_mix {
  INVx1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
  AO32x1_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 1
  FAx1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  OA332x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
}
set spare_share 0.005
set spare_tie_master [$spare_db findMaster TIELOx1_ASAP7_75t_R]

proc spare_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# standard cells placed so far, with their area
set spare_cells {}
set spare_logic_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAP* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "spare cells exist already: [$inst getName]"
  }
  set area [spare_area $master]
  set spare_logic_area [expr {$spare_logic_area + $area}]
  lappend spare_cells [list $inst $area]
}

set spare_group_area [spare_area $spare_tie_master]
foreach {name count} $spare_mix {
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set spare_group_area [expr {$spare_group_area + $count * [spare_area $master]}]
}
set spare_groups [expr {max(1, round($spare_share * $spare_logic_area / $spare_group_area))}]

# serpentine walk over four bands of the core
set ::spare_core [$spare_block getCoreArea]
set ::spare_band_height [expr {[$::spare_core dy] / 4.0}]
proc spare_key {entry} {
  lassign [[lindex $entry 0] getLocation] x y
  set band [expr {min(3, int(($y - [$::spare_core yMin]) / $::spare_band_height))}]
  if {$band % 2} {
    set x [expr {[$::spare_core xMax] - $x}]
  }
  return [format "%d %012d" $band $x]
}
set spare_walk [lsort -command {apply {{a b} {string compare [spare_key $a] [spare_key $b]}}} $spare_cells]

set spare_anchors {}
set sum 0.0
set next 0
foreach entry $spare_walk {
  set sum [expr {$sum + [lindex $entry 1]}]
  while {$next < $spare_groups && $sum >= ($next + 0.5) * $spare_logic_area / $spare_groups} {
    lappend spare_anchors [lindex $entry 0]
    incr next
  }
}

# inputs by master: every input signal pin, the clock and scan enable of the flops included
proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

set spare_count 0
set spare_area_total 0.0
for {set group 0} {$group < $spare_groups} {incr group} {
  set anchor [lindex $spare_anchors $group]
  lassign [$anchor getLocation] x y
  set tie [odb::dbInst_create $spare_block $spare_tie_master "spare_${group}_tie"]
  set low [odb::dbNet_create $spare_block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set spare_area_total [expr {$spare_area_total + [spare_area $spare_tie_master]}]
  set offset [$spare_tie_master getWidth]
  foreach {name count} $spare_mix {
    set master [$spare_db findMaster $name]
    set short [lindex [split $name _] 0]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $spare_block $master "spare_${group}_${short}_$k"]
      spare_tie_inputs $inst $low
      $inst setLocation [expr {min($x + $offset, [$::spare_core xMax] - [$master getWidth])}] $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $name]} {
        $inst setDoNotTouch 1
      }
      set offset [expr {$offset + [$master getWidth]}]
      set spare_area_total [expr {$spare_area_total + [spare_area $master]}]
      incr spare_count
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect
puts [format "Spare cells: %d groups, %d cells and %d ties, %.1f um2 (%.2f%% of %.0f um2 of standard cells)" \
  $spare_groups $spare_count $spare_groups $spare_area_total [expr {100.0 * $spare_area_total / $spare_logic_area}] $spare_logic_area]
