name,figure,value
bushtit_vmc,bench_cycles_per_copy,3
bushtit_vmc,bench_latency_cycles,33
bushtit_vmc,bench_multiplier_share,1
bushtit_vmc,bench_window_from_ns,3901
bushtit_vmc,cell_area_um2,9537.36
bushtit_vmc,core_area_um2,27014.1
bushtit_vmc,cycles_per_copy_per_share,3
bushtit_vmc,die_area_um2,27743.4
bushtit_vmc,die_aspect,1.49228
bushtit_vmc,excepted_endpoints,340
bushtit_vmc,exceptions,14
bushtit_vmc,hold_slack_ns,0.003402
bushtit_vmc,max_delays_ns,1
bushtit_vmc,period_ns,1
bushtit_vmc,power_mw,54.4167
bushtit_vmc,setup_slack_ns,0.090455
bushtit_vmc,synth_cells,53274
bushtit_vmc,timed_endpoints,52926
bushtit_vmc,wire_length_um,355364
bushtit_vmc-r11,bench_cycles_per_copy,3
bushtit_vmc-r11,bench_latency_cycles,33
bushtit_vmc-r11,bench_multiplier_share,1
bushtit_vmc-r11,bench_window_from_ns,3901
bushtit_vmc-r11,cell_area_um2,9543.37
bushtit_vmc-r11,core_area_um2,27014.1
bushtit_vmc-r11,cycles_per_copy_per_share,3
bushtit_vmc-r11,die_area_um2,27743.4
bushtit_vmc-r11,die_aspect,1.49228
bushtit_vmc-r11,excepted_endpoints,340
bushtit_vmc-r11,exceptions,14
bushtit_vmc-r11,hold_slack_ns,0.003284
bushtit_vmc-r11,max_delays_ns,1
bushtit_vmc-r11,period_ns,1
bushtit_vmc-r11,power_mw,54.4243
bushtit_vmc-r11,setup_slack_ns,0.090455
bushtit_vmc-r11,synth_cells,53215
bushtit_vmc-r11,timed_endpoints,52970
bushtit_vmc-r11,wire_length_um,355929
bushtit_vmc-r12,bench_cycles_per_copy,3
bushtit_vmc-r12,bench_latency_cycles,33
bushtit_vmc-r12,bench_multiplier_share,1
bushtit_vmc-r12,bench_window_from_ns,3687
bushtit_vmc-r12,cell_area_um2,9639.22
bushtit_vmc-r12,core_area_um2,27014.1
bushtit_vmc-r12,cycles_per_copy_per_share,3
bushtit_vmc-r12,die_area_um2,27743.4
bushtit_vmc-r12,die_aspect,1.49228
bushtit_vmc-r12,excepted_endpoints,340
bushtit_vmc-r12,exceptions,14
bushtit_vmc-r12,hold_slack_ns,0.005249
bushtit_vmc-r12,max_delays_ns,1
bushtit_vmc-r12,period_ns,0.833
bushtit_vmc-r12,power_mw,63.0852
bushtit_vmc-r12,setup_slack_ns,0.001692
bushtit_vmc-r12,synth_cells,53783
bushtit_vmc-r12,timed_endpoints,52970
bushtit_vmc-r12,wire_length_um,362646
bushtit_vmc-r13,bench_cycles_per_copy,3
bushtit_vmc-r13,bench_latency_cycles,33
bushtit_vmc-r13,bench_multiplier_share,1
bushtit_vmc-r13,bench_window_from_ns,3901
bushtit_vmc-r13,cell_area_um2,9612.14
bushtit_vmc-r13,core_area_um2,27014.1
bushtit_vmc-r13,cycles_per_copy_per_share,3
bushtit_vmc-r13,die_area_um2,27743.4
bushtit_vmc-r13,die_aspect,1.49228
bushtit_vmc-r13,excepted_endpoints,340
bushtit_vmc-r13,exceptions,14
bushtit_vmc-r13,hold_slack_ns,0.007069
bushtit_vmc-r13,max_delays_ns,1
bushtit_vmc-r13,period_ns,1
bushtit_vmc-r13,power_mw,54.039
bushtit_vmc-r13,setup_slack_ns,0.05953
bushtit_vmc-r13,synth_cells,53215
bushtit_vmc-r13,timed_endpoints,52970
bushtit_vmc-r13,wire_length_um,353286
bushtit_vmc-r131,bench_cycles_per_copy,3
bushtit_vmc-r131,bench_latency_cycles,33
bushtit_vmc-r131,bench_multiplier_share,1
bushtit_vmc-r131,bench_window_from_ns,3901
bushtit_vmc-r131,cell_area_um2,9612.14
bushtit_vmc-r131,core_area_um2,27014.1
bushtit_vmc-r131,cycles_per_copy_per_share,3
bushtit_vmc-r131,die_area_um2,27743.4
bushtit_vmc-r131,die_aspect,1.49228
bushtit_vmc-r131,excepted_endpoints,340
bushtit_vmc-r131,exceptions,14
bushtit_vmc-r131,hold_slack_ns,0.005362
bushtit_vmc-r131,max_delays_ns,1
bushtit_vmc-r131,period_ns,1
bushtit_vmc-r131,power_mw,54.0394
bushtit_vmc-r131,setup_slack_ns,0.059528
bushtit_vmc-r131,synth_cells,53194
bushtit_vmc-r131,timed_endpoints,52974
bushtit_vmc-r131,wire_length_um,353723
bushtit_vmc-r14,bench_cycles_per_copy,3
bushtit_vmc-r14,bench_latency_cycles,33
bushtit_vmc-r14,bench_multiplier_share,1
bushtit_vmc-r14,bench_window_from_ns,3901
bushtit_vmc-r14,cell_area_um2,9742.6
bushtit_vmc-r14,cell_power_mw,19.5707
bushtit_vmc-r14,core_area_um2,27014.1
bushtit_vmc-r14,cycles_per_copy_per_share,3
bushtit_vmc-r14,die_area_um2,27743.4
bushtit_vmc-r14,die_aspect,1.49228
bushtit_vmc-r14,excepted_endpoints,340
bushtit_vmc-r14,exceptions,14
bushtit_vmc-r14,hold_slack_ns,0.004892
bushtit_vmc-r14,max_delays_ns,1
bushtit_vmc-r14,period_ns,1
bushtit_vmc-r14,power_mw,51.822
bushtit_vmc-r14,setup_slack_ns,0.015004
bushtit_vmc-r14,synth_cells,53194
bushtit_vmc-r14,timed_endpoints,52974
bushtit_vmc-r14,wire_length_um,363887
bushtit_vmc_tall,bench_cycles_per_copy,3
bushtit_vmc_tall,bench_latency_cycles,33
bushtit_vmc_tall,bench_multiplier_share,1
bushtit_vmc_tall,bench_window_from_ns,3901
bushtit_vmc_tall,cell_area_um2,9516.73
bushtit_vmc_tall,core_area_um2,26981.5
bushtit_vmc_tall,cycles_per_copy_per_share,3
bushtit_vmc_tall,die_area_um2,27710.3
bushtit_vmc_tall,die_aspect,0.670385
bushtit_vmc_tall,excepted_endpoints,340
bushtit_vmc_tall,exceptions,14
bushtit_vmc_tall,hold_slack_ns,0.005456
bushtit_vmc_tall,max_delays_ns,1
bushtit_vmc_tall,period_ns,1
bushtit_vmc_tall,power_mw,54.4858
bushtit_vmc_tall,setup_slack_ns,0.076725
bushtit_vmc_tall,synth_cells,53215
bushtit_vmc_tall,timed_endpoints,52970
bushtit_vmc_tall,wire_length_um,412037
