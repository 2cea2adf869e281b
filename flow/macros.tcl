# SRAM row along the north edge. The receive buffer lies west of the centre and the replay buffer east of it.
# A bank is the pair of 256x64 macros that share an address. The two macros that face across a channel (MY
# west, R0 east, since both have every pin on the west edge) hold the same half of the two banks, so that the
# read select and the write data of a half stay in one channel and only the address crosses an SRAM. Each
# index SRAM sits at its group's inner end.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set centre [expr {($core_left + $core_right) / 2.0}]

set channel 12.0
set pair_gap 4.0
set index_gap 2.0
set centre_half_width 51.0

# on the row and site grid of the core, never past its top
proc snap {value origin grid} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc place {inst x orient} {
  global core_top core_left core_bottom
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [snap [expr {$core_top - $height}] $core_bottom 0.27]
  place_macro -macro_name [$inst getName] -location [list [snap $x $core_left 0.054] $y] -orientation $orient
}

# the two SRAMs of one bank share the net on address bit 0
proc address_net {inst} {
  [$inst findITerm "addr_in\[0\]"] getNet
}

proc banks {insts} {
  set pairs {}
  set left $insts
  while {[llength $left] > 0} {
    set first [lindex $left 0]
    set net [address_net $first]
    set mate ""
    foreach other [lrange $left 1 end] {
      if {[address_net $other] eq $net} {
        set mate $other
      }
    }
    if {$mate eq ""} {
      error "SRAM [$first getName] has no bank mate on its address"
    }
    lappend pairs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [list $first $mate]]
    set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $left $first] $mate]
  }
  return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
}

# the same half of both banks, first macro by name with first
proc halves {banks} {
  lassign $banks first second
  list [list [lindex $first 0] [lindex $second 0]] [list [lindex $first 1] [lindex $second 1]]
}

# the receive buffer belongs to the receive unit, the replay buffer to the transmit data link
set replay_unit transmit_link.*
set receive_unit receive.*

set receive {}
set replay {}
set receive_index {}
set replay_index {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_replay [string match $replay_unit [$inst getName]]
  if {!$is_replay && ![string match $receive_unit [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    error "SRAM [$inst getName] belongs to neither buffer"
  }
  if {$master eq "fakeram_256x64"} {
    if {$is_replay} { lappend replay $inst } else { lappend receive $inst }
  } elseif {$master eq "fakeram7_64x28"} {
    if {$is_replay} { lappend replay_index $inst } else { lappend receive_index $inst }
  }
}
if {[llength $receive] != 4 || [llength $replay] != 4 || [llength $receive_index] != 1 || [llength $replay_index] != 1} {
  error "expected 4 + 4 buffer SRAMs and 2 index SRAMs, found [llength $receive] + [llength $replay], [llength $receive_index] + [llength $replay_index]"
}

set wide [ord::dbu_to_microns [[[lindex $receive 0] getMaster] getWidth]]
set narrow [ord::dbu_to_microns [[[lindex $receive_index 0] getMaster] getWidth]]
set pair_width [expr {2 * $wide + $channel}]

# receive group, from the centre westwards: index, bank 0, bank 1
set x [expr {$centre - $centre_half_width - $narrow}]
place [lindex $receive_index 0] $x MY
set x [expr {$x - $index_gap}]
foreach pair [halves [banks $receive]] {
  set x [expr {$x - $pair_width}]
  place [lindex $pair 0] $x MY
  place [lindex $pair 1] [expr {$x + $wide + $channel}] R0
  set x [expr {$x - $pair_gap}]
}

# replay group, from the centre eastwards: index, bank 0, bank 1
set x [expr {$centre + $centre_half_width}]
place [lindex $replay_index 0] $x R0
set x [expr {$x + $narrow + $index_gap}]
foreach pair [halves [banks $replay]] {
  place [lindex $pair 0] $x MY
  place [lindex $pair 1] [expr {$x + $wide + $channel}] R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
