# Early SRAM clock pins matched to the skew table on the routed block's extraction

global block scene rules rows skew_table
source $::env(SKEW_TABLE)
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc rising_arrival {pin} {
  global scene
  with_output_to_variable text { report_arrival -scene $scene $pin }
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# early sinks of the table
set rows {}
foreach row $skew_table {
  lassign $row clock pattern offset reason
  if {$offset >= 0} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[string match master:* $pattern]} {
      set found [expr {[[$inst getMaster] getName] eq [string range $pattern 7 end]}]
    } else {
      set found [string match $pattern [$inst getName]]
    }
    if {!$found} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
        lappend rows [list $iterm $clock $offset]
      }
    }
  }
}

# mean arrival at the registers without an offset, as the target check takes it
proc plain_mean {clock} {
  global rows
  set table_pins {}
  foreach row $rows {
    lappend table_pins [pin_name [lindex $row 0]]
  }
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    if {[get_full_name $pin] in $table_pins} {
      continue
    }
    set time [rising_arrival $pin]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$total / max($count, 1)}
}

# pin error against the table: positive is late
proc errors {} {
  global rows
  set means {}
  set result {}
  foreach row $rows {
    lassign $row iterm clock offset
    if {![dict exists $means $clock]} {
      dict set means $clock [plain_mean $clock]
    }
    set arrival [rising_arrival [get_pins [pin_name $iterm]]]
    lappend result [expr {$arrival - [dict get $means $clock] - $offset}]
  }
  return $result
}

proc extract {} {
  global rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# new wires for changed nets and moved cells
proc reroute {nets before} {
  global block
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # the route stage's own arguments, which its script keeps in all_args
  detailed_route {*}$::all_args
}

proc locations {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

extract
set errors [errors]
foreach row $rows error $errors {
  puts [format "Clock ECO: %s %.1f ps from the table on the routed block" [pin_name [lindex $row 0]] $error]
}

# Whole delay cells first. A pin late by more than half a cell loses the delay cell next to its buffer, where
# that cell is not the first one on the branch, so that the shared branch net keeps its wires. A pin more
# than 10 ps early gets one after its buffer.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set before [locations]
global_route -start_incremental
set touched {}
set added 0
foreach row $rows error $errors {
  set sink [lindex $row 0]
  set local [$sink getNet]
  set buffer [driver_of $local]
  set feed [[$buffer findITerm A] getNet]
  set delay [driver_of $feed]
  set step 0.0
  set upstream NULL
  if {[string match clock_early_delay_* [$delay getName]]} {
    set upstream [[$delay findITerm A] getNet]
    set step [expr {[rising_arrival [get_pins [$buffer getName]/A]] - [rising_arrival [get_pins [$delay getName]/A]]}]
  }
  if {$error > $step / 2.0 && $upstream ne "NULL" && [string match clock_early_delay* [[driver_of $upstream] getName]]} {
    [$buffer findITerm A] disconnect
    [$delay findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $feed
    [$buffer findITerm A] connect $upstream
    lappend touched $upstream
    puts [format "Clock ECO: %s loses a delay cell of %.1f ps" [pin_name $sink] $step]
  } elseif {$error < -10.0} {
    set name "clock_eco_delay_[incr added]"
    set cell [odb::dbInst_create $block $delay_master $name]
    set after [odb::dbNet_create $block "${name}_net"]
    $after setSigType CLOCK
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $after
    [$cell findITerm A] connect $after
    [$cell findITerm Y] connect $local
    lassign [$buffer getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend touched $after $local
    puts [format "Clock ECO: %s gains a delay cell" [pin_name $sink]]
  }
}
global_connect
if {[llength $touched] > 0} {
  reroute $touched $before
  extract
}

# Then the pin buffers, sized for the last few ps on the extraction as it stands, since a new master leaves
# the wires of its nets as they are
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
set before [locations]
global_route -start_incremental
set errors [errors]
set resized {}
foreach row $rows error $errors {
  set sink [lindex $row 0]
  set buffer [driver_of [$sink getNet]]
  set start [$buffer getMaster]
  set best $start
  set best_error $error
  set base [expr {[rising_arrival [get_pins [pin_name $sink]]] - $error}]
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    set trial [expr {[rising_arrival [get_pins [pin_name $sink]]] - $base}]
    if {abs($trial) < abs($best_error) - 0.5} {
      set best [$buffer getMaster]
      set best_error $trial
    }
  }
  $buffer swapMaster $best
  if {$best ne $start} {
    lappend resized [$buffer getName]
    puts [format "Clock ECO: %s buffer %s, %.1f ps from the table" [pin_name $sink] [$best getName] $best_error]
  }
}
if {[llength $resized] > 0} {
  set nets {}
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  reroute $nets $before
  extract
} else {
  global_route -end_incremental
}

foreach row $rows error [errors] {
  puts [format "Clock ECO: %s ends %.1f ps from the table" [pin_name [lindex $row 0]] $error]
}
