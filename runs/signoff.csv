name,figure,value
gfc,bench_cycles_per_sample,6
gfc,bench_latency_cycles,7
gfc,bench_swap_cycles,4117
gfc,cell_area_um2,441649
gfc,core_area_um2,2.79823e+06
gfc,die_area_um2,2.83568e+06
gfc,excepted_endpoints,12034
gfc,exceptions,14
gfc,hold_slack_ns,0.121825
gfc,max_delays_ns,10
gfc,period_ns,11.022
gfc,power_mw,80.1405
gfc,setup_slack_ns,0.816243
gfc,synth_cells,33513
gfc,timed_endpoints,30566
gfc,wire_length_um,2.18917e+06
