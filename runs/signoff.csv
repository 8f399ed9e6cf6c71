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
