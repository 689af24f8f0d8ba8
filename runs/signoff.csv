name,figure,value
copepodin_cal,bench_idle_end_ns,34749.2
copepodin_cal,bench_idle_start_ns,31749.2
copepodin_cal,bench_load_end_ns,66126.1
copepodin_cal,bench_load_start_ns,34845.3
copepodin_cal,bench_round_cycles,34346
copepodin_cal,cell_area_um2,9283.23
copepodin_cal,core_area_um2,24755.3
copepodin_cal,die_area_um2,26161.5
copepodin_cal,excepted_endpoints,1352
copepodin_cal,exceptions,34
copepodin_cal,hold_slack_ns,0.010773
copepodin_cal,max_delays_ns,8.36407
copepodin_cal,period_ns,0.904224
copepodin_cal,power_mw,88.6597
copepodin_cal,setup_slack_ns,0.03494
copepodin_cal,synth_cells,50915
copepodin_cal,timed_endpoints,78563
copepodin_cal,wire_length_um,319260
