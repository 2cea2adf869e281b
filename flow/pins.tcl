# Pin plan: PIPE along the south edge by lane, the TLP streams north over their buffers,
# AXI4-Lite east, scan west, clocks and resets at the centres of their edges.

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set centre [expr {$die_width / 2.0}]

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc ports_named {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_group {edge from to names} {
  set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# PIPE lanes, lane 0 at the west end as the PHY orders them
set lane_width [expr {($die_width - 20.0) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  foreach {bus width} {
    pipe_rx_data 32 pipe_rx_datak 4 pipe_rx_start_block 1 pipe_rx_sync_header 2 pipe_rx_data_valid 1
    pipe_rx_valid 1 pipe_rx_elec_idle 1 pipe_rx_status 3 pipe_phy_status 1 pipe_rx_polarity 1
    pipe_tx_data 32 pipe_tx_datak 4 pipe_tx_start_block 1 pipe_tx_sync_header 2 pipe_tx_data_valid 1
    pipe_tx_elec_idle 1 pipe_tx_deemph 18
  } {
    lappend names {*}[bits $bus [expr {$lane * $width}] $width]
  }
  set west [expr {$lane * $lane_width + ($lane >= 2 ? 20.0 : 0.0) + 2.0}]
  pin_group bottom $west [expr {$west + $lane_width - 4.0}] $names
}

# PIPE controls shared by the lanes, pclk and its reset, at the south centre
set shared [concat [ports_named pipe_rate*] [ports_named pipe_power_down*] {pipe_tx_detect_rx pclk rst_pclk_n}]
pin_group bottom [expr {$centre - 8.0}] [expr {$centre + 8.0}] $shared

# receive stream over the receive buffer (west), transmit stream over the replay buffer (east)
set rx_stream [concat [ports_named tl_rx_*] {tl_link_up}]
pin_group top 12.0 [expr {$centre - 14.0}] $rx_stream

# The credit outputs come from the credit unit at the centre, and the stream goes to the intake at the east end,
# so each is a group of its own. In one group the credits sat at the east end and ran over the whole replay
# buffer on M6 (run 020).
set tx_credits [ports_named tl_tx_fc_*]
set tx_stream [lsearch -all -inline -not -glob [ports_named tl_tx_*] tl_tx_fc_*]
pin_group top [expr {$centre + 14.0}] [expr {$die_width - 2.0}] $tx_stream
pin_group top [expr {$centre + 14.0}] [expr {$die_width - 30.0}] $tx_credits

# clk_core, clk_cfg and the core and cfg resets at the north centre
pin_group top [expr {$centre - 6.0}] [expr {$centre + 6.0}] {clk_core clk_cfg rst_core_n rst_cfg_n}

# AXI4-Lite on the east edge, clear of the north-east corner, where the transmit stream's last pins come down
# and the AXI read data ran along the top row beside them, one track over on two gcell edges (run 031)
pin_group right 2.0 [expr {$die_height - 12.0}] [ports_named cfg_*]

# scan on the west edge
pin_group left 2.0 [expr {$die_height - 2.0}] [concat {scan_en} [ports_named scan_in*] [ports_named scan_out*]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
