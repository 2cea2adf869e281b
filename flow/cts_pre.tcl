# Before the tree: clock wires estimated on M5, and the sinks that the skew table sets early taken off the clock
# net, so that the tree balances only the registers. They get a branch of their own from the port after it.

set_wire_rc -clock -layer M5

global early_sinks
set early_sinks {}
source $::env(SKEW_TABLE)

proc table_sinks {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match master:* $pattern]} {
      if {[[$inst getMaster] getName] eq [string range $pattern 7 end]} {
        lappend found $inst
      }
    } elseif {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

foreach row $skew_table {
  lassign $row clock pattern offset reason
  if {$offset >= 0} {
    continue
  }
  set sinks [table_sinks $pattern]
  if {[llength $sinks] == 0} {
    error "skew table row $pattern matches no instance"
  }
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} {
        continue
      }
      set net [$iterm getNet]
      lappend early_sinks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $offset]
      $iterm disconnect
    }
  }
}
puts "Skew table: [llength $early_sinks] early sinks held off the tree"
