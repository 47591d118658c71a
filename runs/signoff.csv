name,figure,value
toadfish_gemv,bench_cycles_per_beat,1.4045
toadfish_gemv,bench_last_response_cycles,13
toadfish_gemv,cell_area_um2,11625.6
toadfish_gemv,core_area_um2,39541
toadfish_gemv,die_area_um2,41313.9
toadfish_gemv,excepted_endpoints,76056
toadfish_gemv,exceptions,19
toadfish_gemv,hold_slack_ns,0.003161
toadfish_gemv,max_delays_ns,10.889
toadfish_gemv,period_ns,0.889
toadfish_gemv,power_mw,176.758
toadfish_gemv,setup_slack_ns,0.00649
toadfish_gemv,synth_cells,67378
toadfish_gemv,timed_endpoints,57142
toadfish_gemv,wire_length_um,617106
toadfish_gemv_1_1,bench_cycles_per_beat,1.4045
toadfish_gemv_1_1,bench_last_response_cycles,13
toadfish_gemv_1_1,cell_area_um2,11545.5
toadfish_gemv_1_1,core_area_um2,39541
toadfish_gemv_1_1,die_area_um2,41313.9
toadfish_gemv_1_1,excepted_endpoints,13331
toadfish_gemv_1_1,exceptions,19
toadfish_gemv_1_1,hold_slack_ns,5.3e-05
toadfish_gemv_1_1,max_delays_ns,10.889
toadfish_gemv_1_1,period_ns,0.889
toadfish_gemv_1_1,power_mw,177.54
toadfish_gemv_1_1,setup_slack_ns,0.003008
toadfish_gemv_1_1,synth_cells,67003
toadfish_gemv_1_1,timed_endpoints,43661
toadfish_gemv_1_1,wire_length_um,624960
toadfish_gemv_1_2,bench_cycles_per_beat,1.4045
toadfish_gemv_1_2,bench_last_response_cycles,13
toadfish_gemv_1_2,cell_area_um2,11644.1
toadfish_gemv_1_2,core_area_um2,39541
toadfish_gemv_1_2,die_area_um2,41313.9
toadfish_gemv_1_2,excepted_endpoints,13331
toadfish_gemv_1_2,exceptions,19
toadfish_gemv_1_2,hold_slack_ns,0.004414
toadfish_gemv_1_2,max_delays_ns,10.889
toadfish_gemv_1_2,period_ns,0.889
toadfish_gemv_1_2,power_mw,177.547
toadfish_gemv_1_2,setup_slack_ns,0.003206
toadfish_gemv_1_2,synth_cells,67003
toadfish_gemv_1_2,timed_endpoints,43661
toadfish_gemv_1_2,wire_length_um,625475
