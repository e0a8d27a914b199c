name,figure,value
gfc,bench_cycles_per_sample,6
gfc,bench_latency_cycles,7
gfc,bench_swap_cycles,4117
gfc,cell_area_um2,436061
gfc,core_area_um2,2.79823e+06
gfc,die_area_um2,2.83568e+06
gfc,excepted_endpoints,12034
gfc,exceptions,14
gfc,hold_slack_ns,0.119261
gfc,max_delays_ns,10
gfc,period_ns,11.022
gfc,power_mw,79.9502
gfc,setup_slack_ns,0.666382
gfc,synth_cells,33513
gfc,timed_endpoints,30566
gfc,wire_length_um,2.19161e+06
gfc_2k,aspect_ratio,2.26771
gfc_2k,bench_cycles_per_sample,6
gfc_2k,bench_latency_cycles,7
gfc_2k,bench_swap_cycles,4117
gfc_2k,cell_area_um2,437157
gfc_2k,core_area_um2,859800
gfc_2k,die_area_um2,1.82706e+06
gfc_2k,excepted_endpoints,9620
gfc_2k,exceptions,14
gfc_2k,hold_slack_ns,0.14486
gfc_2k,max_delays_ns,10
gfc_2k,period_ns,11.022
gfc_2k,power_mw,48.7003
gfc_2k,setup_slack_ns,1.15503
gfc_2k,synth_cells,31441
gfc_2k,timed_endpoints,31058
gfc_2k,wire_length_um,1.71764e+06
gfc_2k_clock,aspect_ratio,2.26771
gfc_2k_clock,bench_cycles_per_sample,6
gfc_2k_clock,bench_latency_cycles,7
gfc_2k_clock,bench_swap_cycles,4117
gfc_2k_clock,cell_area_um2,421950
gfc_2k_clock,core_area_um2,1.74165e+06
gfc_2k_clock,die_area_um2,1.82706e+06
gfc_2k_clock,excepted_endpoints,9780
gfc_2k_clock,exceptions,14
gfc_2k_clock,hold_slack_ns,0.050223
gfc_2k_clock,max_delays_ns,10
gfc_2k_clock,period_ns,11.022
gfc_2k_clock,power_mw,47.9271
gfc_2k_clock,setup_slack_ns,1.3138
gfc_2k_clock,synth_cells,31403
gfc_2k_clock,timed_endpoints,31141
gfc_2k_clock,wire_length_um,1.72465e+06
gfc_eco,bench_cycles_per_sample,6
gfc_eco,bench_latency_cycles,7
gfc_eco,bench_swap_cycles,4117
gfc_eco,cell_area_um2,437342
gfc_eco,core_area_um2,2.79823e+06
gfc_eco,die_area_um2,2.83568e+06
gfc_eco,excepted_endpoints,12144
gfc_eco,exceptions,14
gfc_eco,hold_slack_ns,0.119291
gfc_eco,max_delays_ns,10
gfc_eco,period_ns,11.022
gfc_eco,power_mw,80.0795
gfc_eco,setup_slack_ns,0.504146
gfc_eco,synth_cells,33960
gfc_eco,timed_endpoints,30680
gfc_eco,wire_length_um,2.20995e+06
gfc_lp,bench_cycles_per_sample,6
gfc_lp,bench_latency_cycles,7
gfc_lp,bench_swap_cycles,4117
gfc_lp,cell_area_um2,421758
gfc_lp,core_area_um2,2.79823e+06
gfc_lp,die_area_um2,2.83568e+06
gfc_lp,excepted_endpoints,9618
gfc_lp,exceptions,14
gfc_lp,hold_slack_ns,0.130956
gfc_lp,max_delays_ns,10
gfc_lp,period_ns,11.022
gfc_lp,power_mw,60.4751
gfc_lp,setup_slack_ns,0.355225
gfc_lp,synth_cells,31236
gfc_lp,timed_endpoints,30924
gfc_lp,wire_length_um,1.82707e+06
gfc_metal,bench_cycles_per_sample,6
gfc_metal,bench_latency_cycles,7
gfc_metal,bench_swap_cycles,4117
gfc_metal,cell_area_um2,421758
gfc_metal,core_area_um2,2.79823e+06
gfc_metal,die_area_um2,2.83568e+06
gfc_metal,excepted_endpoints,9624
gfc_metal,exceptions,14
gfc_metal,hold_slack_ns,0.130953
gfc_metal,max_delays_ns,10
gfc_metal,period_ns,11.022
gfc_metal,power_mw,60.4762
gfc_metal,setup_slack_ns,0.355225
gfc_metal,synth_cells,31336
gfc_metal,timed_endpoints,30928
gfc_metal,wire_length_um,1.82921e+06
gfc_narrow,bench_cycles_per_sample,6
gfc_narrow,bench_latency_cycles,7
gfc_narrow,bench_swap_cycles,4117
gfc_narrow,cell_area_um2,437719
gfc_narrow,core_area_um2,2.65663e+06
gfc_narrow,die_area_um2,2.69356e+06
gfc_narrow,excepted_endpoints,12034
gfc_narrow,exceptions,14
gfc_narrow,hold_slack_ns,0.133254
gfc_narrow,max_delays_ns,10
gfc_narrow,period_ns,11.022
gfc_narrow,power_mw,81.0914
gfc_narrow,setup_slack_ns,0.928814
gfc_narrow,synth_cells,33513
gfc_narrow,timed_endpoints,30566
gfc_narrow,wire_length_um,1.94241e+06
gfc_narrow_eco,bench_cycles_per_sample,6
gfc_narrow_eco,bench_latency_cycles,7
gfc_narrow_eco,bench_swap_cycles,4117
gfc_narrow_eco,cell_area_um2,439047
gfc_narrow_eco,core_area_um2,2.65663e+06
gfc_narrow_eco,die_area_um2,2.69356e+06
gfc_narrow_eco,excepted_endpoints,12144
gfc_narrow_eco,exceptions,14
gfc_narrow_eco,hold_slack_ns,0.1216
gfc_narrow_eco,max_delays_ns,10
gfc_narrow_eco,period_ns,11.022
gfc_narrow_eco,power_mw,81.218
gfc_narrow_eco,setup_slack_ns,0.92865
gfc_narrow_eco,synth_cells,33960
gfc_narrow_eco,timed_endpoints,30680
gfc_narrow_eco,wire_length_um,1.95958e+06
gfc_narrow_lp,bench_cycles_per_sample,6
gfc_narrow_lp,bench_latency_cycles,7
gfc_narrow_lp,bench_swap_cycles,4117
gfc_narrow_lp,cell_area_um2,423551
gfc_narrow_lp,core_area_um2,2.65663e+06
gfc_narrow_lp,die_area_um2,2.69356e+06
gfc_narrow_lp,excepted_endpoints,9618
gfc_narrow_lp,exceptions,14
gfc_narrow_lp,hold_slack_ns,0.123788
gfc_narrow_lp,max_delays_ns,10
gfc_narrow_lp,period_ns,11.022
gfc_narrow_lp,power_mw,61.0363
gfc_narrow_lp,setup_slack_ns,0.418042
gfc_narrow_lp,synth_cells,31236
gfc_narrow_lp,timed_endpoints,30924
gfc_narrow_lp,wire_length_um,1.74097e+06
gfc_narrow_metal,bench_cycles_per_sample,6
gfc_narrow_metal,bench_latency_cycles,7
gfc_narrow_metal,bench_swap_cycles,4117
gfc_narrow_metal,cell_area_um2,423551
gfc_narrow_metal,core_area_um2,2.65663e+06
gfc_narrow_metal,die_area_um2,2.69356e+06
gfc_narrow_metal,excepted_endpoints,9624
gfc_narrow_metal,exceptions,14
gfc_narrow_metal,hold_slack_ns,0.123341
gfc_narrow_metal,max_delays_ns,10
gfc_narrow_metal,period_ns,11.022
gfc_narrow_metal,power_mw,61.0372
gfc_narrow_metal,setup_slack_ns,0.418042
gfc_narrow_metal,synth_cells,31336
gfc_narrow_metal,timed_endpoints,30928
gfc_narrow_metal,wire_length_um,1.74272e+06
