name,figure,value
bushtit_vmc,bench_cycles_per_copy,6
bushtit_vmc,bench_latency_cycles,38
bushtit_vmc,bench_multiplier_share,2
bushtit_vmc,cell_area_um2,9073.63
bushtit_vmc,core_area_um2,24776.1
bushtit_vmc,cycles_per_copy_per_share,3
bushtit_vmc,die_area_um2,25474.8
bushtit_vmc,excepted_endpoints,340
bushtit_vmc,exceptions,14
bushtit_vmc,hold_slack_ns,0.005005
bushtit_vmc,max_delays_ns,1
bushtit_vmc,period_ns,1
bushtit_vmc,power_mw,44.131
bushtit_vmc,setup_slack_ns,0.089681
bushtit_vmc,synth_cells,45291
bushtit_vmc,timed_endpoints,49744
bushtit_vmc,wire_length_um,312642
