name,figure,value
pcie_dll,bench_cycles,157804
pcie_dll,bench_nak_replay_bound_rate0,152
pcie_dll,bench_nak_replay_bound_rate1,67
pcie_dll,bench_nak_replay_bound_rate2,38
pcie_dll,bench_nak_replay_cycles,12
pcie_dll,bench_rx_delivered_pct,98.35
pcie_dll,bench_rx_intact_pct,100
pcie_dll,bench_rx_link_pct,99.59
pcie_dll,bench_rx_partner_slot_pct,99.59
pcie_dll,bench_tx_link_pct,99.13
pcie_dll,bench_workload_end_ns,146588
pcie_dll,bench_workload_start_ns,127748
pcie_dll,cell_area_um2,11299.1
pcie_dll,core_area_um2,31951
pcie_dll,die_area_um2,32963.1
pcie_dll,excepted_endpoints,2736
pcie_dll,exceptions,14
pcie_dll,hold_slack_ns,0.004133
pcie_dll,max_delays_ns,10.941
pcie_dll,period_ns,0.941176
pcie_dll,power_mw,81.7284
pcie_dll,setup_slack_ns,0.057991
pcie_dll,synth_cells,59321
pcie_dll,timed_endpoints,60076
pcie_dll,wire_length_um,528233
pcie_dll_deep,bench_cycles,158170
pcie_dll_deep,bench_lane_skew_words,8
pcie_dll_deep,bench_nak_replay_bound_rate0,135
pcie_dll_deep,bench_nak_replay_bound_rate1,76
pcie_dll_deep,bench_nak_replay_bound_rate2,38
pcie_dll_deep,bench_nak_replay_cycles,11
pcie_dll_deep,bench_rx_delivered_pct,98.32
pcie_dll_deep,bench_rx_intact_pct,100
pcie_dll_deep,bench_rx_link_pct,99.58
pcie_dll_deep,bench_rx_partner_slot_pct,99.58
pcie_dll_deep,bench_rx_short_ratio_pct,98.34
pcie_dll_deep,bench_tx_link_pct,99.59
pcie_dll_deep,bench_tx_short_ratio_pct,99.73
pcie_dll_deep,bench_workload_end_ns,146980
pcie_dll_deep,bench_workload_start_ns,128140
pcie_dll_deep,cell_area_um2,12407.7
pcie_dll_deep,core_area_um2,33402.8
pcie_dll_deep,core_utilization,0.5449
pcie_dll_deep,die_area_um2,34437.4
pcie_dll_deep,die_aspect_ratio,4.5
pcie_dll_deep,excepted_endpoints,2780
pcie_dll_deep,exceptions,14
pcie_dll_deep,hold_slack_ns,0.013594
pcie_dll_deep,max_delays_ns,10.941
pcie_dll_deep,period_ns,0.941176
pcie_dll_deep,power_mw,82.3799
pcie_dll_deep,setup_slack_ns,0.047547
pcie_dll_deep,synth_cells,63088
pcie_dll_deep,timed_endpoints,66778
pcie_dll_deep,wire_length_um,562137
pcie_dll_eco1,bench_cycles,157804
pcie_dll_eco1,bench_nak_replay_bound_rate0,152
pcie_dll_eco1,bench_nak_replay_bound_rate1,67
pcie_dll_eco1,bench_nak_replay_bound_rate2,38
pcie_dll_eco1,bench_nak_replay_cycles,12
pcie_dll_eco1,bench_rx_delivered_pct,98.35
pcie_dll_eco1,bench_rx_intact_pct,100
pcie_dll_eco1,bench_rx_link_pct,99.59
pcie_dll_eco1,bench_rx_partner_slot_pct,99.59
pcie_dll_eco1,bench_tx_link_pct,99.13
pcie_dll_eco1,bench_workload_end_ns,146588
pcie_dll_eco1,bench_workload_start_ns,127748
pcie_dll_eco1,cell_area_um2,11348
pcie_dll_eco1,core_area_um2,31951
pcie_dll_eco1,die_area_um2,32963.1
pcie_dll_eco1,excepted_endpoints,2736
pcie_dll_eco1,exceptions,14
pcie_dll_eco1,hold_slack_ns,0.00213
pcie_dll_eco1,max_delays_ns,10.941
pcie_dll_eco1,period_ns,0.941176
pcie_dll_eco1,power_mw,81.8495
pcie_dll_eco1,setup_slack_ns,0.012993
pcie_dll_eco1,synth_cells,59469
pcie_dll_eco1,timed_endpoints,60290
pcie_dll_eco1,wire_length_um,534183
pcie_dll_r12,bench_cycles,158170
pcie_dll_r12,bench_lane_skew_words,2
pcie_dll_r12,bench_nak_replay_bound_rate0,135
pcie_dll_r12,bench_nak_replay_bound_rate1,76
pcie_dll_r12,bench_nak_replay_bound_rate2,38
pcie_dll_r12,bench_nak_replay_cycles,11
pcie_dll_r12,bench_rx_delivered_pct,98.32
pcie_dll_r12,bench_rx_intact_pct,100
pcie_dll_r12,bench_rx_link_pct,99.58
pcie_dll_r12,bench_rx_partner_slot_pct,99.58
pcie_dll_r12,bench_rx_short_ratio_pct,98.34
pcie_dll_r12,bench_tx_link_pct,99.59
pcie_dll_r12,bench_tx_short_ratio_pct,99.73
pcie_dll_r12,bench_workload_end_ns,146980
pcie_dll_r12,bench_workload_start_ns,128140
pcie_dll_r12,cell_area_um2,11792.3
pcie_dll_r12,core_area_um2,31951
pcie_dll_r12,die_area_um2,32963.1
pcie_dll_r12,excepted_endpoints,2748
pcie_dll_r12,exceptions,14
pcie_dll_r12,hold_slack_ns,0.014624
pcie_dll_r12,max_delays_ns,10.941
pcie_dll_r12,period_ns,0.941176
pcie_dll_r12,power_mw,82.041
pcie_dll_r12,setup_slack_ns,0.059759
pcie_dll_r12,synth_cells,61641
pcie_dll_r12,timed_endpoints,62630
pcie_dll_r12,wire_length_um,535779
