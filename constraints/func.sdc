# Functional mode of pcie_dll. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# clk_cfg, clk_core divided by two in the chip clock generator, rising with every second clk_core edge
create_clock -name clk_cfg -period 1882.353 -waveform {0 941.176} [get_ports clk_cfg]

# pclk from the PHY, timed at its 32 GT/s rate
create_clock -name pclk -period 1000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set pipe_inputs [get_ports {pipe_rx_data pipe_rx_datak pipe_rx_start_block pipe_rx_sync_header pipe_rx_data_valid pipe_rx_valid pipe_rx_elec_idle pipe_rx_status pipe_phy_status}]
set pipe_outputs [get_ports {pipe_tx_* pipe_rate pipe_power_down pipe_rx_polarity}]
set tl_inputs [get_ports {tl_tx_data tl_tx_valid tl_tx_sop tl_tx_eop tl_tx_end_dw tl_rx_ready tl_rx_fc_*}]
set tl_outputs [get_ports {tl_tx_ready tl_tx_fc_* tl_rx_data tl_rx_valid tl_rx_sop tl_rx_eop tl_rx_end_dw tl_link_up}]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr cfg_wvalid cfg_wdata cfg_wstrb cfg_bready cfg_arvalid cfg_araddr cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp cfg_arready cfg_rvalid cfg_rdata cfg_rresp cfg_irq}]
set other_inputs [get_ports {clk_core clk_cfg pclk rst_core_n rst_cfg_n rst_pclk_n scan_en scan_in}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $pipe_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tl_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $cfg_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs
set_load 4 $pipe_outputs
set_load 4 $tl_outputs
set_load 10 $cfg_outputs
set_load 4 [get_ports scan_out]

# PIPE, 400 ps of pclk outside the block
set pipe_outside [at_mean_arrival pclk]
set_input_delay {*}$pipe_outside -max 400 $pipe_inputs
set_input_delay {*}$pipe_outside -min 0 $pipe_inputs
set_output_delay {*}$pipe_outside -max 400 $pipe_outputs
set_output_delay {*}$pipe_outside -min 0 $pipe_outputs

# transaction layer, 425 ps of clk_core outside the block
set tl_outside [at_mean_arrival clk_core]
set_input_delay {*}$tl_outside -max 425 $tl_inputs
set_input_delay {*}$tl_outside -min 0 $tl_inputs
set_output_delay {*}$tl_outside -max 425 $tl_outputs
set_output_delay {*}$tl_outside -min 0 $tl_outputs

# AXI4-Lite, 1,000 ps of clk_cfg outside the block
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 1000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports, idle in this mode, timed against their chain's clock
set scan_chain_clocks {
  clk_core {0 1 2 3 4 5 6 7 8 9}
  pclk {10 11 12 13}
  clk_cfg {14 15}
}
foreach {clock chains} $scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# The resets are asynchronous levels into two-flop synchronizers; one clk_core period bounds their wire.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_pclk_n}]
# Hold does not apply to an asynchronous level into a synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_pclk_n}]

# pclk crossings go through synchronizers and Gray pointers; the bound keeps the Gray code's skew within one period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_core clk_cfg}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks pclk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks pclk]
