# Buffers of the ports on the north edge that the placer put among the SRAMs go below the SRAM row. Their
# pins lie over the SRAMs, whose obstructions cover M1 to M4, so a buffer in a bank channel pulls its net
# sideways on M6 along the strip above the SRAMs; below the row the net crosses them straight on M5 or M7.

set block [ord::get_db_block]

# x spans of the SRAM groups, with their channels, and the bottom of the row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set spans {}
set row_bottom 1e12
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  if {[llength $spans] > 0 && [$box xMin] - [lindex $spans end 1] < [ord::microns_to_dbu 14.0]} {
    lset spans end 1 [expr {max([lindex $spans end 1], [$box xMax])}]
  } else {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}

set below [expr {int($row_bottom) - [ord::microns_to_dbu 1.5]}]
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  lassign [$term getFirstPinLocation] found pin_x pin_y
  if {$net eq "NULL" || !$found || $pin_y < $row_bottom} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $row_bottom} {
      continue
    }
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        $inst setLocation $x $below
        incr moved
        break
      }
    }
  }
}
puts "Port buffers: $moved moved below the SRAM row"
