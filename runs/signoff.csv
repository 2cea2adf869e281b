name,figure,value
pcie_dll,bench_cycles,157904
pcie_dll,bench_nak_replay_cycles,12
pcie_dll,bench_rx_intact_pct,100
pcie_dll,bench_rx_link_pct,94.47
pcie_dll,bench_rx_partner_slot_pct,96.5
pcie_dll,bench_tx_link_pct,99.18
pcie_dll,bench_workload_end_ns,146588
pcie_dll,bench_workload_start_ns,127748
pcie_dll,cell_area_um2,11136.3
pcie_dll,core_area_um2,31951
pcie_dll,die_area_um2,32963.1
pcie_dll,excepted_endpoints,2736
pcie_dll,exceptions,14
pcie_dll,hold_slack_ns,0.005452
pcie_dll,max_delays_ns,10.941
pcie_dll,period_ns,0.941176
pcie_dll,power_mw,81.89
pcie_dll,setup_slack_ns,0.031212
pcie_dll,synth_cells,58391
pcie_dll,timed_endpoints,59046
pcie_dll,wire_length_um,556914
