# A mode's constraints ($constraints) as the timing views see them: the clock ports get no driving cell,
# because the timing model would count that cell's delay into every arc of the view. The chip's own
# clock tree drives those pins.
set ::clock_tree_built 1
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
source $constraints
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
