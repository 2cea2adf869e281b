# Writes doc/skew_table.rst: each scheduled clock offset of the skew table against the routed tree at the
# slow and fast corners, and each clock's insertion delay and skew. DATABASE, SPEF_SLOW, SPEF_FAST,
# SKEW_TABLE and DOC name the files, LAYOUT the run and commit of the layout, HEADER the generated mark.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib [lsort [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${kit_corner}_nldm_*.lib*] *FAKE*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
}
read_db $::env(DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source $::env(SKEW_TABLE)
set block [ord::get_db_block]

# mean of the early and late arrival of the rising clock edge at a pin
proc rising_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc table_row {clock inst} {
  global skew_table
  set found ""
  foreach entry $skew_table {
    lassign $entry row_clock pattern
    if {$row_clock ne $clock} {
      continue
    }
    if {[string match master:* $pattern]} {
      set match [expr {[[$inst getMaster] getName] eq [string range $pattern 7 end]}]
    } else {
      set match [string match $pattern [$inst getName]]
    }
    if {$match} {
      set found $entry
    }
  }
  return $found
}

# Every clocked pin of each clock at both corners. Offsets count from the mean arrival of the clock's
# sinks that have none, as the clock-tree stage and the target check count them.
set rows {}
set summary {}
foreach clock {clk_core clk_cfg pclk} {
  set plain {slow {} fast {}}
  set offsets {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set slow [rising_arrival $pin slow]
    set fast [rising_arrival $pin fast]
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    set entry [table_row $clock $inst]
    if {$entry eq ""} {
      dict lappend plain slow $slow
      dict lappend plain fast $fast
    } else {
      lappend offsets [list [get_full_name $pin] $entry $slow $fast]
    }
  }
  if {[llength [dict get $plain slow]] == 0} {
    error "clock $clock has no sinks without an offset"
  }
  set figures {}
  foreach corner {slow fast} {
    set times [dict get $plain $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set figures $corner mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $corner insertion $high
    dict set figures $corner skew [expr {$high - $low}]
  }
  lappend summary [list $clock [llength [dict get $plain slow]] $figures]
  foreach offset [lsort -index 0 -dictionary $offsets] {
    lassign $offset pin entry slow fast
    lassign $entry row_clock pattern scheduled reason
    set routed_slow [expr {$slow - [dict get $figures slow mean]}]
    set routed_fast [expr {$fast - [dict get $figures fast mean]}]
    lappend rows [list $clock $pin $scheduled $routed_slow $routed_fast [expr {$routed_slow - $scheduled}] $reason]
  }
}

# a paragraph, wrapped at 110 characters
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

set handle [open $::env(DOC) w]
puts $handle ".. $::env(HEADER)\n"
set title "Clock skew table against the routed tree"
puts $handle "$title\n[string repeat = [string length $title]]\n"
puts $handle [paragraph "The skew table ($::env(SKEW_TABLE)) schedules clock offsets, and the clock-tree stage builds
them. This page measures them on the routed tree of $::env(LAYOUT), with the layout's own extraction at the
slow and fast corners and the functional constraints. An offset is the sink's clock arrival (the mean of its
early and late rising arrival) less the mean arrival of the clock's sinks that have no offset, at the same
corner. The table states offsets at the slow corner, and the routed tree must match each within 15 ps there.
The fast corner gives roughly half the offset and is reported only."]

set misses [lmap row $rows { expr {abs([lindex $row 5]) > 15.0 ? [lindex $row 1] : [continue]} }]
puts $handle "Offsets\n-------\n"
if {[llength $misses] == 0} {
  puts $handle "Every offset lies within 15 ps of the table at the slow corner.\n"
} else {
  puts $handle [paragraph "[llength $misses] of [llength $rows] offsets lie more than 15 ps from the table at the slow corner:
    [join [lmap miss $misses { string cat "``" $miss "``" }] {, }]."]
}
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Clock\n     - Sink\n     - Scheduled (ps)\n     - Routed, slow (ps)\n     - Routed, fast (ps)\n     - Difference, slow (ps)\n     - Reason"
set last_reason ""
foreach row $rows {
  lassign $row clock pin scheduled routed_slow routed_fast difference reason
  set text [expr {$reason eq $last_reason ? "As above." : $reason}]
  set last_reason $reason
  puts $handle [format "   * - ``%s``\n     - ``%s``\n     - %d\n     - %.1f\n     - %.1f\n     - %+.1f\n     - %s" \
    $clock $pin $scheduled $routed_slow $routed_fast $difference $text]
}

puts $handle "\nClocks\n------\n"
puts $handle [paragraph "Insertion delay is the latest arrival at a sink without an offset, counted from the clock pin,
and skew is the spread of arrivals among those sinks."]
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Clock\n     - Sinks without an offset\n     - Insertion, slow (ps)\n     - Insertion, fast (ps)\n     - Skew, slow (ps)\n     - Skew, fast (ps)"
foreach entry $summary {
  lassign $entry clock count figures
  puts $handle [format "   * - ``%s``\n     - %d\n     - %.1f\n     - %.1f\n     - %.1f\n     - %.1f" $clock $count \
    [dict get $figures slow insertion] [dict get $figures fast insertion] [dict get $figures slow skew] [dict get $figures fast skew]]
}
close $handle
