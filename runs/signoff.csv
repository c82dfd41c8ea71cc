name,figure,value
leerfish_spl,bench_latency_cycles,11
leerfish_spl,bench_throughput_pct,106.91
leerfish_spl,bench_traffic_end_ns,149962
leerfish_spl,bench_traffic_start_ns,4425.61
leerfish_spl,cell_area_um2,1.91191e+06
leerfish_spl,core_area_um2,6.14866e+06
leerfish_spl,die_area_um2,6.37405e+06
leerfish_spl,die_aspect_ratio,1.50006
leerfish_spl,excepted_endpoints,28668
leerfish_spl,exceptions,10
leerfish_spl,hold_slack_ns,0.032927
leerfish_spl,max_delays_ns,7.27
leerfish_spl,multicycles,3
leerfish_spl,period_ns,7.27
leerfish_spl,power_mw,332.928
leerfish_spl,setup_slack_ns,0.077757
leerfish_spl,synth_cells,154880
leerfish_spl,timed_endpoints,84389
leerfish_spl,wire_length_um,8.4743e+06
