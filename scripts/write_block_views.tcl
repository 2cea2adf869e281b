# The routed block's abstract, netlists and pin table for chip integration. DATABASE names the database,
# VIEWS the folder that receives pcie_dll.lef, pcie_dll.v, pcie_dll_pg.v and pins.rst, and HEADER the line
# that marks each as generated.

source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set views $::env(VIEWS)

# netlists without and with supply pins; the first leaves out the cells that have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/pcie_dll.v
write_verilog -include_pwr_gnd $views/pcie_dll_pg.v

# The abstract keeps obstructions on the signal layers M1 to M7 alone. The writer also blocks M8, M9 and the
# threshold implants over the whole die, which would cover the supply straps that are the block's pins.
set scratch $views/pcie_dll.lef.raw
write_abstract_lef -bloat_occupied_layers $scratch
set input [open $scratch]
set output [open $views/pcie_dll.lef w]
puts $output "# $::env(HEADER)"
set in_obstruction 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^# generated-by: } $line]} {
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $scratch

# pin table: each bus or port by edge and layer, with its span along the edge
set die [$block getDieArea]
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}
proc edge_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
set groups {}
set supplies {}
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supplies [list $name $layer] [um [expr {min([$box getDX], [$box getDY])}]]
        continue
      }
      set edge [edge_of $box]
      set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set base $name
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      set key [list $base [string tolower [$term getIoType]] $edge $layer]
      dict lappend groups $key [list $bit $along]
    }
  }
}

set rows {}
dict for {key members} $groups {
  lassign $key base direction edge layer
  set places [lsort -integer [lmap member $members { lindex $member 1 }]]
  set label $base
  if {[lindex $members 0 0] ne ""} {
    set bits [lsort -integer [lmap member $members { lindex $member 0 }]]
    set label "$base\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  set order [lsearch {north south east west inside} $edge]
  lappend rows [list $order [lindex $places 0] $label $direction $edge $layer [llength $members] \
    [um [lindex $places 0]] [um [lindex $places end]]]
}

set handle [open $views/pins.rst w]
puts $handle ".. $::env(HEADER)\n"
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Port\n     - Direction\n     - Pins\n     - Edge\n     - Layer\n     - From (um)\n     - To (um)"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]] {
  lassign $row order place label direction edge layer count from to
  puts $handle "   * - ``$label``\n     - $direction\n     - $count\n     - $edge\n     - $layer\n     - $from\n     - $to"
}

puts $handle "\n.. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Supply\n     - Layer\n     - Straps\n     - Width (um)"
foreach key [lsort [dict keys $supplies]] {
  lassign $key name layer
  set widths [lsort -unique [dict get $supplies $key]]
  puts $handle "   * - ``$name``\n     - $layer\n     - [llength [dict get $supplies $key]]\n     - [join $widths {, }]"
}
close $handle
