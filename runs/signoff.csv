name,figure,value
menai_hre,bench_band_per_kcycle,1000
menai_hre,bench_latency_cycles,7
menai_hre,bench_sustained_end_ns,7694
menai_hre,bench_sustained_start_ns,3840
menai_hre,cell_area_um2,7855.38
menai_hre,core_area_um2,22427.5
menai_hre,die_area_um2,23097.6
menai_hre,excepted_endpoints,172
menai_hre,exceptions,16
menai_hre,hold_slack_ns,0.006185
menai_hre,max_delays_ns,7.106
menai_hre,period_ns,0.941
menai_hre,power_mw,53.7218
menai_hre,setup_slack_ns,0.013224
menai_hre,synth_cells,60586
menai_hre,timed_endpoints,26434
menai_hre,wire_length_um,406402
menai_hre_g1125,bench_band_per_kcycle,1000
menai_hre_g1125,bench_latency_cycles,7
menai_hre_g1125,bench_sustained_end_ns,7477
menai_hre_g1125,bench_sustained_start_ns,3840
menai_hre_g1125,cell_area_um2,7880.49
menai_hre_g1125,core_area_um2,22427.5
menai_hre_g1125,die_area_um2,23097.6
menai_hre_g1125,excepted_endpoints,172
menai_hre_g1125,exceptions,16
menai_hre_g1125,hold_slack_ns,0.007944
menai_hre_g1125,max_delays_ns,6.931
menai_hre_g1125,period_ns,0.888
menai_hre_g1125,power_mw,55.017
menai_hre_g1125,setup_slack_ns,0.004651
menai_hre_g1125,synth_cells,60586
menai_hre_g1125,timed_endpoints,26434
menai_hre_g1125,wire_length_um,397646
menai_hre_g1125_lp,bench_band_per_kcycle,1000
menai_hre_g1125_lp,bench_latency_cycles,7
menai_hre_g1125_lp,bench_sustained_end_ns,7477
menai_hre_g1125_lp,bench_sustained_start_ns,3840
menai_hre_g1125_lp,cell_area_um2,7880.49
menai_hre_g1125_lp,core_area_um2,22427.5
menai_hre_g1125_lp,die_area_um2,23097.6
menai_hre_g1125_lp,excepted_endpoints,172
menai_hre_g1125_lp,exceptions,16
menai_hre_g1125_lp,hold_slack_ns,0.007946
menai_hre_g1125_lp,max_delays_ns,6.931
menai_hre_g1125_lp,period_ns,0.888
menai_hre_g1125_lp,power_mw,54.4038
menai_hre_g1125_lp,setup_slack_ns,0.004718
menai_hre_g1125_lp,synth_cells,60586
menai_hre_g1125_lp,timed_endpoints,26434
menai_hre_g1125_lp,wire_length_um,397646
menai_hre_l16,bench_band_per_kcycle,1000
menai_hre_l16,bench_latency_cycles,7
menai_hre_l16,bench_sustained_end_ns,7694
menai_hre_l16,bench_sustained_start_ns,3840
menai_hre_l16,cell_area_um2,8049.02
menai_hre_l16,core_area_um2,23149.3
menai_hre_l16,die_area_um2,23830
menai_hre_l16,excepted_endpoints,172
menai_hre_l16,exceptions,16
menai_hre_l16,hold_slack_ns,0.005947
menai_hre_l16,max_delays_ns,7.106
menai_hre_l16,period_ns,0.941
menai_hre_l16,power_mw,56.8235
menai_hre_l16,setup_slack_ns,0.016072
menai_hre_l16,synth_cells,59860
menai_hre_l16,timed_endpoints,24310
menai_hre_l16,wire_length_um,387754
menai_hre_l16_lp,bench_band_per_kcycle,1000
menai_hre_l16_lp,bench_latency_cycles,7
menai_hre_l16_lp,bench_sustained_end_ns,7694
menai_hre_l16_lp,bench_sustained_start_ns,3840
menai_hre_l16_lp,cell_area_um2,8049.02
menai_hre_l16_lp,core_area_um2,23149.3
menai_hre_l16_lp,die_area_um2,23830
menai_hre_l16_lp,excepted_endpoints,172
menai_hre_l16_lp,exceptions,16
menai_hre_l16_lp,hold_slack_ns,0.006739
menai_hre_l16_lp,max_delays_ns,7.106
menai_hre_l16_lp,period_ns,0.941
menai_hre_l16_lp,power_mw,56.0592
menai_hre_l16_lp,setup_slack_ns,0.016083
menai_hre_l16_lp,synth_cells,59860
menai_hre_l16_lp,timed_endpoints,24310
menai_hre_l16_lp,wire_length_um,387754
menai_hre_lp,bench_band_per_kcycle,1000
menai_hre_lp,bench_latency_cycles,7
menai_hre_lp,bench_sustained_end_ns,7694
menai_hre_lp,bench_sustained_start_ns,3840
menai_hre_lp,cell_area_um2,7855.38
menai_hre_lp,core_area_um2,22427.5
menai_hre_lp,die_area_um2,23097.6
menai_hre_lp,excepted_endpoints,172
menai_hre_lp,exceptions,16
menai_hre_lp,hold_slack_ns,0.006185
menai_hre_lp,max_delays_ns,7.106
menai_hre_lp,period_ns,0.941
menai_hre_lp,power_mw,53.1159
menai_hre_lp,setup_slack_ns,0.013224
menai_hre_lp,synth_cells,60586
menai_hre_lp,timed_endpoints,26434
menai_hre_lp,wire_length_um,406402
