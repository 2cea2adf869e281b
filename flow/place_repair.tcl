# Setup repair on the global placement, before legalization

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns

# Timing repair can rebuild the logic behind a port buffer and take the buffer with it. The port budgets
# assume a buffer at the edge, so a functional port that meets logic directly gets one again. Scan ports are
# joined to their chains after the buffers are placed and have rules of their own.
set port_block [ord::get_db_block]
set rebuffered 0
foreach term [$port_block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in {clk_core clk_cfg pclk}
      || [string match scan_* [$term getName]]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]] && ![string match TIE* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_rebuffer -net_name port_rebuffered
    incr rebuffered
    puts "Port buffers: [$term getName] meets logic after repair, buffered again"
  }
}
puts "Port buffers: $rebuffered ports buffered again after repair"
