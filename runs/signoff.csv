name,figure,value
darkhan_mbx,bench_brief_delivered_gbps,41.7
darkhan_mbx,bench_brief_lost_messages,784
darkhan_mbx,bench_brief_pcie_write_gaps,0
darkhan_mbx,bench_flush_lost_messages,0
darkhan_mbx,bench_flush_pcie_write_gaps,0
darkhan_mbx,bench_formats_lost_messages,0
darkhan_mbx,bench_formats_pcie_write_gaps,0
darkhan_mbx,bench_idle_end_ns,8491
darkhan_mbx,bench_idle_lost_messages,0
darkhan_mbx,bench_idle_pcie_write_gaps,0
darkhan_mbx,bench_idle_start_ns,6491
darkhan_mbx,bench_ingress_gbps,80
darkhan_mbx,bench_lost_messages,0
darkhan_mbx,bench_modes_lost_messages,0
darkhan_mbx,bench_modes_pcie_write_gaps,0
darkhan_mbx,bench_pcie_lost_messages,0
darkhan_mbx,bench_pcie_pcie_write_gaps,0
darkhan_mbx,bench_pcie_write_gaps,0
darkhan_mbx,bench_random_lost_messages,12
darkhan_mbx,bench_random_pcie_write_gaps,0
darkhan_mbx,bench_registers_lost_messages,0
darkhan_mbx,bench_registers_pcie_write_gaps,0
darkhan_mbx,bench_resets_lost_messages,0
darkhan_mbx,bench_resets_pcie_write_gaps,0
darkhan_mbx,bench_single_lost_messages,0
darkhan_mbx,bench_single_pcie_write_gaps,0
darkhan_mbx,bench_vectors_lost_messages,0
darkhan_mbx,bench_vectors_pcie_write_gaps,0
darkhan_mbx,bench_window_end_ns,26669
darkhan_mbx,bench_window_start_ns,22669
darkhan_mbx,cell_area_um2,18438.6
darkhan_mbx,core_area_um2,152388
darkhan_mbx,die_area_um2,154205
darkhan_mbx,excepted_endpoints,23217
darkhan_mbx,exceptions,23
darkhan_mbx,hold_slack_ns,0.010109
darkhan_mbx,max_delays_ns,28.7555
darkhan_mbx,period_ns,1.1111
darkhan_mbx,power_mw,181.739
darkhan_mbx,setup_slack_ns,0.044885
darkhan_mbx,synth_cells,71141
darkhan_mbx,timed_endpoints,122327
darkhan_mbx,wire_length_um,1.32669e+06
darkhan_mbx_eco1,bench_brief_delivered_gbps,38.4
darkhan_mbx_eco1,bench_brief_lost_messages,864
darkhan_mbx_eco1,bench_brief_pcie_write_gaps,0
darkhan_mbx_eco1,bench_flush_lost_messages,0
darkhan_mbx_eco1,bench_flush_pcie_write_gaps,0
darkhan_mbx_eco1,bench_formats_lost_messages,0
darkhan_mbx_eco1,bench_formats_pcie_write_gaps,0
darkhan_mbx_eco1,bench_idle_end_ns,8491
darkhan_mbx_eco1,bench_idle_lost_messages,0
darkhan_mbx_eco1,bench_idle_pcie_write_gaps,0
darkhan_mbx_eco1,bench_idle_start_ns,6491
darkhan_mbx_eco1,bench_ingress_gbps,80
darkhan_mbx_eco1,bench_lost_messages,0
darkhan_mbx_eco1,bench_modes_lost_messages,0
darkhan_mbx_eco1,bench_modes_pcie_write_gaps,0
darkhan_mbx_eco1,bench_pcie_lost_messages,0
darkhan_mbx_eco1,bench_pcie_pcie_write_gaps,0
darkhan_mbx_eco1,bench_pcie_write_gaps,0
darkhan_mbx_eco1,bench_random_lost_messages,12
darkhan_mbx_eco1,bench_random_pcie_write_gaps,0
darkhan_mbx_eco1,bench_registers_lost_messages,0
darkhan_mbx_eco1,bench_registers_pcie_write_gaps,0
darkhan_mbx_eco1,bench_resets_lost_messages,0
darkhan_mbx_eco1,bench_resets_pcie_write_gaps,0
darkhan_mbx_eco1,bench_single_lost_messages,0
darkhan_mbx_eco1,bench_single_pcie_write_gaps,0
darkhan_mbx_eco1,bench_vectors_lost_messages,0
darkhan_mbx_eco1,bench_vectors_pcie_write_gaps,0
darkhan_mbx_eco1,bench_window_end_ns,26669
darkhan_mbx_eco1,bench_window_start_ns,22669
darkhan_mbx_eco1,cell_area_um2,15389.5
darkhan_mbx_eco1,core_area_um2,152388
darkhan_mbx_eco1,die_area_um2,154205
darkhan_mbx_eco1,excepted_endpoints,19362
darkhan_mbx_eco1,exceptions,20
darkhan_mbx_eco1,hold_slack_ns,0.00304
darkhan_mbx_eco1,max_delays_ns,28.7555
darkhan_mbx_eco1,period_ns,1.1111
darkhan_mbx_eco1,power_mw,120.801
darkhan_mbx_eco1,setup_slack_ns,0.045997
darkhan_mbx_eco1,synth_cells,58378
darkhan_mbx_eco1,timed_endpoints,103244
darkhan_mbx_eco1,wire_length_um,1.21759e+06
mbx_port,bench_brief_delivered_gbps,41
mbx_port,bench_brief_lost_messages,800
mbx_port,bench_brief_pcie_write_gaps,0
mbx_port,bench_flush_lost_messages,0
mbx_port,bench_flush_pcie_write_gaps,0
mbx_port,bench_formats_lost_messages,0
mbx_port,bench_formats_pcie_write_gaps,0
mbx_port,bench_idle_end_ns,8491
mbx_port,bench_idle_lost_messages,0
mbx_port,bench_idle_pcie_write_gaps,0
mbx_port,bench_idle_start_ns,6491
mbx_port,bench_ingress_gbps,80
mbx_port,bench_lost_messages,0
mbx_port,bench_modes_lost_messages,0
mbx_port,bench_modes_pcie_write_gaps,0
mbx_port,bench_pcie_lost_messages,0
mbx_port,bench_pcie_pcie_write_gaps,0
mbx_port,bench_pcie_write_gaps,0
mbx_port,bench_random_lost_messages,12
mbx_port,bench_random_pcie_write_gaps,0
mbx_port,bench_registers_lost_messages,0
mbx_port,bench_registers_pcie_write_gaps,0
mbx_port,bench_resets_lost_messages,0
mbx_port,bench_resets_pcie_write_gaps,0
mbx_port,bench_single_lost_messages,0
mbx_port,bench_single_pcie_write_gaps,0
mbx_port,bench_vectors_lost_messages,0
mbx_port,bench_vectors_pcie_write_gaps,0
mbx_port,bench_window_end_ns,63220
mbx_port,bench_window_start_ns,59220
mbx_port,cell_area_um2,6219.99
mbx_port,core_area_um2,7687.07
mbx_port,die_area_um2,8109.7
mbx_port,excepted_endpoints,1969
mbx_port,exceptions,11
mbx_port,hold_slack_ns,0.005607
mbx_port,max_delays_ns,21.7777
mbx_port,period_ns,1.1111
mbx_port,power_mw,1.89593
mbx_port,setup_slack_ns,0.101451
mbx_port,synth_cells,27836
mbx_port,timed_endpoints,64340
mbx_port,wire_length_um,216503
