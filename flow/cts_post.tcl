# After the tree: each early sink joins the tree net whose arrival lies nearest the leaves' mean arrival plus its
# offset, among the nets near it; late rows get delay cells on their leaf nets. Then the constraints are read again
# with the built tree, timing is repaired and the cells are legalized.

global early_sinks

# offsets are stated at the slow corner, the first of the flow's corners
proc rising_arrival {pin} {
  set scene {}
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set scene [list -scene [lindex $::env(CORNERS) 0]]
  }
  with_output_to_variable text { report_arrival {*}$scene $pin }
  set best ""
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set best [expr {($early + $late) / 2.0}]
    }
  }
  return $best
}

proc clock_tree_nets {root} {
  # every net of the tree below the named net, with the cell that drives it
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# mean leaf arrival of each tree before any early sink joins it
proc mean_leaf_arrival {root} {
  set total 0.0
  set count 0
  foreach net [clock_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {$count >= 400} {
        break
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set time [rising_arrival [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {$time ne ""} {
          set total [expr {$total + $time}]
          incr count
        }
      }
    }
  }
  expr {$total / max($count, 1)}
}

estimate_parasitics -placement
set block [ord::get_db_block]
set leaf_means {}
foreach sink $early_sinks {
  set net_name [lindex $sink 2]
  if {![dict exists $leaf_means $net_name]} {
    dict set leaf_means $net_name [mean_leaf_arrival [$block findNet $net_name]]
  }
}

foreach sink $early_sinks {
  lassign $sink name pin net_name offset
  set inst [$block findInst $name]
  set candidates [clock_tree_nets [$block findNet $net_name]]
  set target [expr {[dict get $leaf_means $net_name] + $offset}]
  lassign [$inst getLocation] sink_x sink_y
  set best ""
  set best_cost 1e12
  foreach net $candidates {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set time [rising_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$time eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
    set cost [expr {abs($time - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "no tree net for early sink $name"
  }
  [$inst findITerm $pin] connect $best
  puts "Skew table: $name/$pin joins [$best getName] (target [format %.1f $target] ps)"
}

set ::clock_tree_built 1
source $::env(SIGNOFF_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
