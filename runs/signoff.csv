name,figure,value
jhelum_fsb,bench_collide_desc_per_kcycle,1870
jhelum_fsb,bench_drain_cycles,798
jhelum_fsb,bench_spread_desc_per_kcycle,2000
jhelum_fsb,cell_area_um2,20166.2
jhelum_fsb,core_area_um2,42657.9
jhelum_fsb,die_area_um2,44981.2
jhelum_fsb,excepted_endpoints,1411
jhelum_fsb,exceptions,11
jhelum_fsb,hold_slack_ns,0.010731
jhelum_fsb,max_delays_ns,0.952
jhelum_fsb,period_ns,0.952
jhelum_fsb,power_mw,292.707
jhelum_fsb,setup_slack_ns,0.01614
jhelum_fsb,synth_cells,107513
jhelum_fsb,timed_endpoints,138920
jhelum_fsb,wire_length_um,1.20161e+06
jhelum_fsb_1100mhz,bench_collide_desc_per_kcycle,1001
jhelum_fsb_1100mhz,bench_collide_moving_desc_per_kcycle,1870
jhelum_fsb_1100mhz,bench_drain_cycles,798
jhelum_fsb_1100mhz,bench_spread_desc_per_kcycle,2000
jhelum_fsb_1100mhz,cell_area_um2,20197.4
jhelum_fsb_1100mhz,core_area_um2,42657.9
jhelum_fsb_1100mhz,die_area_um2,44981.2
jhelum_fsb_1100mhz,excepted_endpoints,1581
jhelum_fsb_1100mhz,exceptions,11
jhelum_fsb_1100mhz,hold_slack_ns,0.011307
jhelum_fsb_1100mhz,logic_power_mw,34.4551
jhelum_fsb_1100mhz,max_delays_ns,0.909
jhelum_fsb_1100mhz,period_ns,0.909
jhelum_fsb_1100mhz,power_mw,299.701
jhelum_fsb_1100mhz,setup_slack_ns,0.004104
jhelum_fsb_1100mhz,synth_cells,107113
jhelum_fsb_1100mhz,timed_endpoints,139338
jhelum_fsb_1100mhz,wire_length_um,1.24744e+06
jhelum_fsb_eco1,bench_collide_desc_per_kcycle,1870
jhelum_fsb_eco1,bench_drain_cycles,798
jhelum_fsb_eco1,bench_spread_desc_per_kcycle,2000
jhelum_fsb_eco1,cell_area_um2,20238.7
jhelum_fsb_eco1,core_area_um2,42657.9
jhelum_fsb_eco1,die_area_um2,44981.2
jhelum_fsb_eco1,excepted_endpoints,1571
jhelum_fsb_eco1,exceptions,11
jhelum_fsb_eco1,hold_slack_ns,0.010463
jhelum_fsb_eco1,max_delays_ns,0.952
jhelum_fsb_eco1,period_ns,0.952
jhelum_fsb_eco1,power_mw,292.794
jhelum_fsb_eco1,setup_slack_ns,0.016213
jhelum_fsb_eco1,synth_cells,107706
jhelum_fsb_eco1,timed_endpoints,139318
jhelum_fsb_eco1,wire_length_um,1.21426e+06
jhelum_fsb_eco2,bench_collide_desc_per_kcycle,1870
jhelum_fsb_eco2,bench_drain_cycles,798
jhelum_fsb_eco2,bench_spread_desc_per_kcycle,2000
jhelum_fsb_eco2,cell_area_um2,20267.3
jhelum_fsb_eco2,core_area_um2,42657.9
jhelum_fsb_eco2,die_area_um2,44981.2
jhelum_fsb_eco2,excepted_endpoints,1571
jhelum_fsb_eco2,exceptions,11
jhelum_fsb_eco2,hold_slack_ns,0.00899
jhelum_fsb_eco2,max_delays_ns,0.952
jhelum_fsb_eco2,period_ns,0.952
jhelum_fsb_eco2,power_mw,292.864
jhelum_fsb_eco2,setup_slack_ns,0.01222
jhelum_fsb_eco2,synth_cells,107706
jhelum_fsb_eco2,timed_endpoints,139318
jhelum_fsb_eco2,wire_length_um,1.21484e+06
jhelum_fsb_eco3,bench_collide_desc_per_kcycle,1870
jhelum_fsb_eco3,bench_drain_cycles,798
jhelum_fsb_eco3,bench_spread_desc_per_kcycle,2000
jhelum_fsb_eco3,cell_area_um2,20267.3
jhelum_fsb_eco3,core_area_um2,42657.9
jhelum_fsb_eco3,die_area_um2,44981.2
jhelum_fsb_eco3,excepted_endpoints,1576
jhelum_fsb_eco3,exceptions,11
jhelum_fsb_eco3,hold_slack_ns,0.008614
jhelum_fsb_eco3,max_delays_ns,0.952
jhelum_fsb_eco3,period_ns,0.952
jhelum_fsb_eco3,power_mw,292.867
jhelum_fsb_eco3,setup_slack_ns,0.013752
jhelum_fsb_eco3,synth_cells,107925
jhelum_fsb_eco3,timed_endpoints,139330
jhelum_fsb_eco3,wire_length_um,1.21544e+06
jhelum_fsb_eco4,bench_collide_desc_per_kcycle,1001
jhelum_fsb_eco4,bench_collide_moving_desc_per_kcycle,1870
jhelum_fsb_eco4,bench_drain_cycles,798
jhelum_fsb_eco4,bench_spread_desc_per_kcycle,2000
jhelum_fsb_eco4,cell_area_um2,20267.3
jhelum_fsb_eco4,core_area_um2,42657.9
jhelum_fsb_eco4,die_area_um2,44981.2
jhelum_fsb_eco4,excepted_endpoints,1581
jhelum_fsb_eco4,exceptions,11
jhelum_fsb_eco4,hold_slack_ns,0.009024
jhelum_fsb_eco4,max_delays_ns,0.952
jhelum_fsb_eco4,period_ns,0.952
jhelum_fsb_eco4,power_mw,292.868
jhelum_fsb_eco4,setup_slack_ns,0.013337
jhelum_fsb_eco4,synth_cells,107870
jhelum_fsb_eco4,timed_endpoints,139338
jhelum_fsb_eco4,wire_length_um,1.21562e+06
