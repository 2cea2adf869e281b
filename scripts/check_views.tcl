# The block's Liberty view at one corner against flat timing of the routed block under the same constraints
# and parasitics, and its LEF abstract against the database. CORNER (slow or fast), DATABASE and VIEWS name
# the corner, the database and the views' folder; LEF, where given, is read back. Exits 1 on any miss.

set corner $::env(CORNER)
source [file join [file dirname [info script]] corner_views.tcl]
read_db $::env(DATABASE)
set views $::env(VIEWS)
read_spef $views/pcie_dll_$corner.spef
set constraints [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] view_constraints.tcl]

# Uncertainty is the chip's to add, and the model leaves it out, so the flat timing does too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# A view may differ from the flat timing by a picosecond of rounding and numerics, by the error that
# linear interpolation in its table may add at that point, and at an input by the wire delay between the
# pin and the first cell: the view lumps that net into the pin's capacitance and times it from an ideal
# ramp, where the flat run drives it from the outside cell. doc/integration.rst derives these.
set numeric 1.0

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

# Liberty: the templates, and the timing groups of a pin
set handle [open $views/pcie_dll_$corner.lib]
set liberty [read $handle]
close $handle
set templates {}
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $liberty] {
  set variables {}
  set indices {}
  foreach {match variable} [regexp -all -inline {variable_\d : (\w+);} $body] {
    lappend variables $variable
  }
  foreach {match values} [regexp -all -inline {index_\d\("([^"]*)"\)} $body] {
    lappend indices [split $values ,]
  }
  dict set templates $name [list $variables $indices]
}

proc pin_text {name} {
  global liberty
  set start [string first "pin(\"$name\") \{" $liberty]
  if {$start < 0} {
    return ""
  }
  set depth 0
  for {set at [string first "\{" $liberty $start]} {$at < [string length $liberty]} {incr at} {
    switch -- [string index $liberty $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $liberty $start $at]
        }
      }
    }
  }
  return ""
}

# {related timing_type early table template values} for each table of each timing group of a pin
proc pin_tables {name} {
  set found {}
  set text [pin_text $name]
  set pieces [lrange [split [string map [list "timing() \{" \x01] $text] \x01] 1 end]
  foreach piece $pieces {
    set related ""
    set type ""
    regexp {related_pin : "([^"]+)";} $piece -> related
    regexp {timing_type : (\w+);} $piece -> type
    set early [regexp {sdf_cond :} $piece]
    foreach {match table template values} [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $piece] {
      set numbers [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
      lappend found [list $related $type $early $table $template $numbers]
    }
  }
  return $found
}

# position in one index: the interval and the share of the way across it, extended beyond the ends
proc interpolate {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  list $i [expr {$high == $low ? 0.0 : ($value - $low) / double($high - $low)}]
}

# Error of linear interpolation along one index, from the curvature of three neighbouring entries:
# |(x - a)(x - b)| times the second divided difference, for x between the entries a and b.
proc curvature_error {index entries i value} {
  if {[llength $index] < 3} {
    return 0.0
  }
  set k [expr {min($i, [llength $index] - 3)}]
  lassign [lrange $index $k [expr {$k + 2}]] x0 x1 x2
  lassign [lrange $entries $k [expr {$k + 2}]] f0 f1 f2
  set second [expr {(($f2 - $f1) / double($x2 - $x1) - ($f1 - $f0) / double($x1 - $x0)) / double($x2 - $x0)}]
  set a [lindex $index $i]
  set b [lindex $index [expr {$i + 1}]]
  expr {abs(($value - $a) * ($value - $b) * $second)}
}

# A table's value where each of its template's variables takes the value given for it, and the error
# that linear interpolation may add there: {value error}.
proc lookup {template numbers values} {
  global templates
  lassign [dict get $templates $template] variables indices
  set x [dict get $values [lindex $variables 0]]
  lassign [interpolate [lindex $indices 0] $x] i share_i
  if {[llength $variables] == 1} {
    set row [lindex $numbers 0]
    set value [expr {[lindex $row $i] + $share_i * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
    return [list $value [curvature_error [lindex $indices 0] $row $i $x]]
  }
  set y [dict get $values [lindex $variables 1]]
  lassign [interpolate [lindex $indices 1] $y] j share_j
  set corners {}
  foreach a [list $i [expr {$i + 1}]] {
    foreach b [list $j [expr {$j + 1}]] {
      lappend corners [lindex $numbers $a $b]
    }
  }
  lassign $corners v00 v01 v10 v11
  set near [expr {$v00 + $share_j * ($v01 - $v00)}]
  set far [expr {$v10 + $share_j * ($v11 - $v10)}]
  set column [lmap row $numbers { lindex $row $j }]
  set error [expr {[curvature_error [lindex $indices 0] $column $i $x] + [curvature_error [lindex $indices 1] [lindex $numbers $i] $j $y]}]
  list [expr {$near + $share_i * ($far - $near)}] $error
}

proc pin_capacitance {port} {
  set capacitance 0.0
  regexp {\n\s*capacitance : ([0-9.eE+-]+);} [pin_text $port] -> capacitance
  return $capacitance
}

proc view_value {port related type early table values} {
  foreach entry [pin_tables $port] {
    lassign $entry entry_related entry_type entry_early entry_table template numbers
    if {$entry_related eq $related && $entry_type eq $type && $entry_early == $early && $entry_table eq $table} {
      return [lookup $template $numbers $values]
    }
  }
  return ""
}

# wire delay between an input pin and the first cell on its net, along a path
proc pin_wire {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}
}

proc compare {what port edge view flat wire} {
  global numeric
  if {$view eq ""} {
    fail "$what $port $edge: no arc in the view"
    return
  }
  lassign $view value error
  set tolerance [expr {$numeric + $error + abs($wire)}]
  set off [expr {$value - $flat}]
  puts [format "%-10s %-22s %-4s view %8.2f ps  flat %8.2f ps  off %6.2f  allowed %5.2f" $what $port $edge $value $flat $off $tolerance]
  if {abs($off) > $tolerance} {
    fail [format "%s %s %s: view %.2f ps, flat %.2f ps, %.2f ps allowed" $what $port $edge $value $flat $tolerance]
  }
}

proc worst_path {delay edge_option port} {
  lindex [find_timing_paths -path_delay $delay $edge_option [get_ports $port] -group_path_count 1 -sort_by_slack] 0
}

# Inputs: the view's setup and hold, against the flat path from the pin (the outside driver's own delay
# left out) and the capture clock's arrival, at the pin's slew and the clock pin's slew.
set inputs {
  pipe_rx_data[0] pipe_rx_data[127] pipe_rx_valid[2] pipe_phy_status[3] pipe_rx_sync_header[5]
  tl_tx_data[0] tl_tx_data[127] tl_tx_valid tl_tx_sop tl_rx_ready tl_rx_fc_nph
  cfg_awaddr[4] cfg_wdata[9] cfg_arvalid cfg_rready
}
foreach port $inputs {
  foreach edge {rise fall} {
    set path [worst_path max -${edge}_from $port]
    if {$path eq ""} {
      fail "setup $port $edge: no path in the flat timing"
      continue
    }
    set clock [get_property $path endpoint_clock]
    set clock_port [get_full_name [lindex [$clock sources] 0]]
    set at_pin [get_property [lindex [get_property $path points] 0] arrival]
    set setup [expr {[get_property $path arrival] - $at_pin - ([get_property $path required] - [get_property $clock period])}]
    set values [dict create related_pin_transition [get_property [get_ports $clock_port] slew_max_rise] \
      constrained_pin_transition [get_property [get_ports $port] slew_max_$edge]]
    compare setup $port $edge [view_value $port $clock_port setup_rising 0 ${edge}_constraint $values] $setup [pin_wire $path]

    set path [worst_path min -${edge}_from $port]
    if {$path eq ""} {
      fail "hold $port $edge: no path in the flat timing"
      continue
    }
    set at_pin [get_property [lindex [get_property $path points] 0] arrival]
    set hold [expr {[get_property $path required] - ([get_property $path arrival] - $at_pin)}]
    dict set values related_pin_transition [get_property [get_ports $clock_port] slew_min_rise]
    dict set values constrained_pin_transition [get_property [get_ports $port] slew_min_$edge]
    compare hold $port $edge [view_value $port $clock_port hold_rising 0 ${edge}_constraint $values] $hold [pin_wire $path]
  }
}

# Outputs: the view's clock-to-output, late and early, against the flat arrival at the pin from the clock
# edge at the clock pin. The view's delay arcs carry no derate, because the chip's timing derates them as it
# does any cell's, so they are compared with the constraints' derates applied. Their load index counts the
# pin's own capacitance in the view (the block's wire and port buffer) with the chip's load, as the timer
# of a top does.
set handle [open $constraints]
set text [read $handle]
close $handle
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $text -> early_derate]
    || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $text -> late_derate]} {
  fail "the constraints set no early and late derate"
  set early_derate 1.0
  set late_derate 1.0
}
set outputs {
  pipe_tx_data[0] pipe_tx_data[127] pipe_tx_elec_idle[1] pipe_rate[0] pipe_tx_sync_header[3]
  tl_rx_data[64] tl_rx_valid tl_rx_sop tl_tx_ready tl_tx_fc_ph[0] tl_link_up
  cfg_rdata[3] cfg_bvalid cfg_arready cfg_irq
}
foreach port $outputs {
  foreach edge {rise fall} {
    foreach {delay early what} {max 0 clock_out min 1 early_out} {
      set path [worst_path $delay -${edge}_to $port]
      if {$path eq ""} {
        fail "$what $port $edge: no path in the flat timing"
        continue
      }
      set clock [get_property $path startpoint_clock]
      set clock_port [get_full_name [lindex [$clock sources] 0]]
      set values [dict create input_net_transition [get_property [get_ports $clock_port] slew_${delay}_rise] \
        total_output_net_capacitance [expr {[::sta::port_ext_pin_cap [get_ports $port] $delay] * 1e15 + [pin_capacitance $port]}]]
      set view [view_value $port $clock_port rising_edge $early cell_$edge $values]
      set derate [expr {$early ? $early_derate : $late_derate}]
      compare $what $port $edge [lmap number $view { expr {$number * $derate} }] [get_property $path arrival] 0.0
    }
  }
}

# Figures for the integration notes: the view's worst setup, hold and clock-to-output of each interface,
# derated as the chip will derate them, and the slack that paths between clk_core and clk_cfg leave for skew
# between the two clock pins.
foreach {interface pattern} {PIPE pipe_* TL tl_* AXI4-Lite cfg_*} {
  set worst {setup {} hold {} clock_out {} early_out {}}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    foreach entry [pin_tables $name] {
      lassign $entry related type early table template numbers
      set clock_slew [get_property [get_ports $related] slew_max_rise]
      switch -glob -- $type,$table {
        setup_rising,rise_* - setup_rising,fall_* - hold_rising,rise_* - hold_rising,fall_* {
          set edge [lindex [split $table _] 0]
          set value [lindex [lookup $template $numbers [dict create related_pin_transition $clock_slew \
            constrained_pin_transition [get_property $port slew_max_$edge]]] 0]
          set kind [lindex [split $type _] 0]
        }
        rising_edge,cell_* {
          set value [lindex [lookup $template $numbers [dict create input_net_transition $clock_slew \
            total_output_net_capacitance [expr {[::sta::port_ext_pin_cap $port max] * 1e15 + [pin_capacitance $name]}]]] 0]
          set kind [expr {$early ? "early_out" : "clock_out"}]
          set value [expr {$value * ($early ? $early_derate : $late_derate)}]
        }
        default {
          continue
        }
      }
      set best [dict get $worst $kind]
      if {$best eq "" || ($kind eq "early_out" ? $value < [lindex $best 0] : $value > [lindex $best 0])} {
        dict set worst $kind [list $value $name]
      }
    }
  }
  dict for {kind best} $worst {
    if {$best ne ""} {
      puts [format "figure %s %s %s %.1f ps at %s" $corner $interface $kind {*}$best]
    }
  }
}
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      puts [format "figure %s %s to %s %s slack %.1f ps without uncertainty" $corner $from $to $check [get_property $path slack]]
    }
  }
}

# the abstract, read back, against the database's outline, pins and supply straps
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  read_lef $::env(LEF)
  set master ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[$candidate getName] eq "pcie_dll"} {
        set master $candidate
      }
    }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$master eq ""} {
    fail "the abstract has no macro pcie_dll"
  } else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "abstract size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
    }

    # {name {direction {layer box ...}}} on each side
    proc edge_of {box width height} {
      if {[lindex $box 3] >= $height} { return north }
      if {[lindex $box 1] <= 0} { return south }
      if {[lindex $box 2] >= $width} { return east }
      if {[lindex $box 0] <= 0} { return west }
      return inside
    }
    set in_view {}
    foreach term [$master getMTerms] {
      set shapes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend shapes [list [[$box getTechLayer] getName] [edge_of $rect [$master getWidth] [$master getHeight]] $rect]
        }
      }
      dict set in_view [$term getName] [list [$term getIoType] [lsort $shapes]]
    }
    set in_database {}
    foreach term [$block getBTerms] {
      set shapes {}
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set rect [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
          lappend shapes [list [[$box getTechLayer] getName] [edge_of $rect [$die dx] [$die dy]] $rect]
        }
      }
      dict set in_database [$term getName] [list [$term getIoType] [lsort $shapes]]
    }
    set pins 0
    dict for {name entry} $in_database {
      if {![dict exists $in_view $name]} {
        fail "pin $name is missing from the abstract"
        continue
      }
      lassign $entry direction shapes
      lassign [dict get $in_view $name] view_direction view_shapes
      if {$view_direction ne $direction} {
        fail "pin $name is $view_direction in the abstract, $direction in the database"
      }
      if {[lmap shape $view_shapes { lrange $shape 0 1 }] ne [lmap shape $shapes { lrange $shape 0 1 }]} {
        fail "pin $name lies on [lsort -unique [lmap shape $view_shapes { lrange $shape 0 1 }]] in the abstract, [lsort -unique [lmap shape $shapes { lrange $shape 0 1 }]] in the database"
      } elseif {$view_shapes ne $shapes} {
        fail "pin $name has other shapes in the abstract than in the database"
      }
      incr pins
    }
    dict for {name entry} $in_view {
      if {![dict exists $in_database $name]} {
        fail "the abstract has pin $name, which the database lacks"
      }
    }
    foreach supply {VDD VSS} {
      if {![dict exists $in_view $supply]} {
        continue
      }
      set layers [lsort -unique [lmap shape [lindex [dict get $in_view $supply] 1] { lindex $shape 0 }]]
      if {$layers ne {M8 M9}} {
        fail "$supply is on $layers in the abstract, not on the M8 and M9 straps"
      }
    }

    # obstructions: the signal layers over the whole die, and nothing above them
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "the abstract blocks $layer"
      } elseif {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend blocked $layer
      }
    }
    if {[lsort -unique $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
      fail "the abstract blocks [lsort -unique $blocked] over the whole die, not M1 to M7"
    }
    puts "abstract: $pins pins match the database"
  }
}

puts "check_views: $failures failures at the $corner corner"
if {$failures > 0} {
  exit 1
}
