# Targets that sign-off does not measure, on a layout database with the tree built: insertion delay of each clock
# (350 ps before offsets), skew among sinks without an offset (80 ps), the skew table against the tree (offsets
# within 150 ps of nominal latency and matched within 15 ps at the slow corner; fast-corner values reported),
# hold-buffer share of standard-cell area (under 8%), SLVT share of cells (at most 32%), and the utilization of
# the core with and without spare cells.
# DATABASE names the database, SPEF_SLOW and SPEF_FAST optional parasitics, SKEW_TABLE the table,
# REPORT the figures file. Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
define_corners slow fast
foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_FF_nldm_*.lib*] *FAKE*] {
  read_liberty -corner fast $lib
}
foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] *FAKE*] {
  read_liberty -corner slow $lib
}
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}
read_db $::env(DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  # clock wires as the tree was built, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source $::env(SKEW_TABLE)

set block [ord::get_db_block]
set failures 0
set figures {}
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc figure {name value} {
  global figures
  dict set figures $name $value
  puts "FIGURE $name $value"
}

proc rising_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc sink_matches {inst pattern} {
  if {[string match master:* $pattern]} {
    return [expr {[[$inst getMaster] getName] eq [string range $pattern 7 end]}]
  }
  string match $pattern [$inst getName]
}

# clock sinks by clock and by table row
set offset_of {}
set sinks {}
foreach clock {clk_core clk_cfg pclk} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set row ""
    foreach entry $skew_table {
      if {[lindex $entry 0] eq $clock && [sink_matches $inst [lindex $entry 1]]} {
        set row [lindex $entry 1]
      }
    }
    dict lappend sinks $clock [list $pin $row]
  }
}

dict for {clock entries} $sinks {
  set plain {}
  set by_row {}
  foreach entry $entries {
    lassign $entry pin row
    set slow [rising_arrival $pin slow]
    set fast [rising_arrival $pin fast]
    if {$slow eq ""} {
      continue
    }
    if {$row eq ""} {
      lappend plain $slow
    } else {
      dict lappend by_row $row [list [get_full_name $pin] $slow $fast]
    }
  }
  if {[llength $plain] == 0} {
    fail "clock $clock has no sinks without an offset"
    continue
  }
  set low [tcl::mathfunc::min {*}$plain]
  set high [tcl::mathfunc::max {*}$plain]
  set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
  figure insertion_${clock}_ps [format %.1f $high]
  figure skew_${clock}_ps [format %.1f [expr {$high - $low}]]
  if {$high > 350.0} {
    fail [format "clock %s insertion %.1f ps above 350" $clock $high]
  }
  if {$high - $low > 80.0} {
    fail [format "clock %s skew %.1f ps above 80" $clock [expr {$high - $low}]]
  }
  set fast_plain {}
  foreach entry $entries {
    if {[lindex $entry 1] eq ""} {
      set fast [rising_arrival [lindex $entry 0] fast]
      if {$fast ne ""} {
        lappend fast_plain $fast
      }
    }
  }
  set fast_mean [expr {[llength $fast_plain] ? [tcl::mathop::+ {*}$fast_plain] / [llength $fast_plain] : 0.0}]
  foreach entry $skew_table {
    lassign $entry row_clock pattern offset reason
    if {$row_clock ne $clock} {
      continue
    }
    if {![dict exists $by_row $pattern]} {
      fail "skew table row $clock $pattern matches no clocked sink"
      continue
    }
    if {abs($offset) > 150} {
      fail "skew table row $pattern offset $offset ps beyond 150 ps"
    }
    foreach sink [dict get $by_row $pattern] {
      lassign $sink name slow fast
      set measured [expr {$slow - $mean}]
      set fast_measured [expr {$fast - $fast_mean}]
      puts [format "offset %s: table %d ps, slow %.1f ps, fast %.1f ps" $name $offset $measured $fast_measured]
      if {abs($measured - $offset) > 15.0} {
        fail [format "%s offset %.1f ps, table %d ps" $name $measured $offset]
      }
    }
  }
}

# cell shares, of the functional cells; spare cells (spare_*) are counted apart
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
figure hold_buffer_area_pct [format %.2f $hold_share]
figure slvt_cells_pct [format %.2f $slvt_share]
figure standard_cells $cells

# utilization of the core by standard cells (no fill, decap or tap) and SRAMs, with and without the spares
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
figure utilization_without_spares_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure spare_cells $spare_cells
figure spare_area_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]]
if {$hold_share >= 8.0} {
  fail [format "hold buffers take %.2f%% of standard-cell area" $hold_share]
}
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.2f%% of cells" $slvt_share]
}

if {[info exists ::env(REPORT)]} {
  set handle [open $::env(REPORT) w]
  dict for {name value} $figures {
    puts $handle "$name $value"
  }
  close $handle
}
puts "check_targets: $failures failures"
if {$failures > 0} {
  exit 1
}
