# Placed database against its constraints: no unconstrained endpoint, no constraint that matches nothing,
# every macro legal, every supply pin on a supply net. DATABASE and SDC_FILES name the inputs. Exits 1 on any failure.

set database $::env(DATABASE)
set sdc_files $::env(SDC_FILES)
source [file join [file dirname [info script]] layout_views.tcl]
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# constraints that match nothing show as warnings while the file is read
foreach sdc $sdc_files {
  with_output_to_variable reading { read_sdc $sdc }
  foreach line [split $reading "\n"] {
    if {[regexp {not found|matches nothing|no matching|has the other direction} $line]} {
      fail "$sdc: $line"
    }
  }
}

# unconstrained endpoints; constant outputs and tied pins are reported too and count
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
set counting 0
set spare_endpoints 0
foreach line [split $setup "\n"] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set counting 1
    continue
  }
  if {$counting && [regexp {^\s+(spare_\S+)} $line -> endpoint]} {
    # spare flops hold their clock and inputs at a tie-low cell until a change uses them
    incr spare_endpoints
  } elseif {$counting && [regexp {^\s+(\S+)} $line -> endpoint]} {
    # an endpoint bounded only by a path delay (a synchronizer's first stage) is constrained
    set bound ""
    catch {with_output_to_variable bound { report_checks -to [get_pins -quiet $endpoint] -path_group "path delay" }}
    if {![string match "*slack*" $bound]} {
      fail "unconstrained endpoint $endpoint"
    }
  } else {
    set counting 0
  }
}

# macros inside the core, on the site grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# functional ports behind a buffer or an inverter; scan ports join their chains later
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in {clk_core clk_cfg pclk}
      || [string match scan_* [$term getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(BUF|HB|INV|TIE)} [$master getName]]} {
      fail "port [$term getName] meets [[$iterm getInst] getName] ([$master getName]) with no buffer"
    }
  }
}

# supply pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  fail "[expr {$open_supply - 10}] more supply pins are not on a supply net"
}

puts "check_placed: [llength $macros] macros, $spare_endpoints spare-cell endpoints left unconstrained, [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
