# Writes the netlist of the layout database DATABASE to NETLIST, without fill and tap cells.
# REMOVE_PORTS, if set, names ports to leave out (for a comparison with RTL that lacks their wiring).
source [file join [file dirname [info script]] layout_views.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach term [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$term getName]]} {
        odb::dbBTerm_destroy $term
        break
      }
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
