name,figure,value
wre_engine,bench_compute_end_ns,26225
wre_engine,bench_compute_start_ns,12203
wre_engine,bench_iteration_cycles,1286
wre_engine,bench_step_cycles,39
wre_engine,cell_area_um2,6623.4
wre_engine,core_area_um2,86549.4
wre_engine,die_area_um2,93288.7
wre_engine,excepted_endpoints,352
wre_engine,exceptions,13
wre_engine,hold_slack_ns,0.00535
wre_engine,max_delays_ns,0.9
wre_engine,period_ns,0.9009
wre_engine,power_mw,110.841
wre_engine,setup_slack_ns,0.077542
wre_engine,synth_cells,25951
wre_engine,timed_endpoints,37168
wre_engine,wire_length_um,629561
wre_engine_eco,bench_compute_end_ns,26225
wre_engine_eco,bench_compute_start_ns,12203
wre_engine_eco,bench_iteration_cycles,1286
wre_engine_eco,bench_step_cycles,39
wre_engine_eco,cell_area_um2,6656.78
wre_engine_eco,core_area_um2,86549.4
wre_engine_eco,die_area_um2,93288.7
wre_engine_eco,excepted_endpoints,352
wre_engine_eco,exceptions,13
wre_engine_eco,hold_slack_ns,0.00535
wre_engine_eco,max_delays_ns,0.9
wre_engine_eco,period_ns,0.9009
wre_engine_eco,power_mw,110.928
wre_engine_eco,setup_slack_ns,0.077075
wre_engine_eco,synth_cells,25678
wre_engine_eco,timed_endpoints,37408
wre_engine_eco,wire_length_um,636105
wre_engine_g1250,bench_compute_end_ns,23254
wre_engine_g1250,bench_compute_start_ns,10858
wre_engine_g1250,bench_iteration_cycles,1286
wre_engine_g1250,bench_step_cycles,39
wre_engine_g1250,cell_area_um2,6835.88
wre_engine_g1250,core_area_um2,86549.4
wre_engine_g1250,die_area_um2,93288.7
wre_engine_g1250,excepted_endpoints,352
wre_engine_g1250,exceptions,13
wre_engine_g1250,hold_slack_ns,0.005094
wre_engine_g1250,iteration_time_ns,1028.8
wre_engine_g1250,max_delays_ns,0.8
wre_engine_g1250,period_ns,0.8
wre_engine_g1250,power_mw,122.28
wre_engine_g1250,setup_slack_ns,0.028304
wre_engine_g1250,step_time_ns,31.2
wre_engine_g1250,synth_cells,25834
wre_engine_g1250,timed_endpoints,37408
wre_engine_g1250,wire_length_um,656556
wre_engine_g1250_base,bench_compute_end_ns,26225
wre_engine_g1250_base,bench_compute_start_ns,12203
wre_engine_g1250_base,bench_iteration_cycles,1286
wre_engine_g1250_base,bench_step_cycles,39
wre_engine_g1250_base,cell_area_um2,6835.88
wre_engine_g1250_base,core_area_um2,86549.4
wre_engine_g1250_base,die_area_um2,93288.7
wre_engine_g1250_base,excepted_endpoints,352
wre_engine_g1250_base,exceptions,13
wre_engine_g1250_base,hold_slack_ns,0.005094
wre_engine_g1250_base,max_delays_ns,0.9
wre_engine_g1250_base,period_ns,0.9009
wre_engine_g1250_base,power_mw,113.22
wre_engine_g1250_base,setup_slack_ns,0.097722
wre_engine_g1250_base,synth_cells,25834
wre_engine_g1250_base,timed_endpoints,37408
wre_engine_g1250_base,wire_length_um,656556
wre_tile,bench_compute_end_ns,26225
wre_tile,bench_compute_start_ns,12203
wre_tile,bench_iteration_cycles,1286
wre_tile,bench_step_cycles,39
wre_tile,cell_area_um2,2372.73
wre_tile,core_area_um2,3674.98
wre_tile,die_area_um2,3943.95
wre_tile,excepted_endpoints,0
wre_tile,exceptions,1
wre_tile,hold_slack_ns,0.006613
wre_tile,period_ns,0.9009
wre_tile,power_mw,7.26423
wre_tile,setup_slack_ns,0.071901
wre_tile,synth_cells,12037
wre_tile,timed_endpoints,17171
wre_tile,wire_length_um,73103.6
wre_tile_g1250,bench_compute_end_ns,23254
wre_tile_g1250,bench_compute_start_ns,10858
wre_tile_g1250,bench_iteration_cycles,1286
wre_tile_g1250,bench_step_cycles,39
wre_tile_g1250,cell_area_um2,2415.59
wre_tile_g1250,core_area_um2,3674.98
wre_tile_g1250,die_area_um2,3943.95
wre_tile_g1250,excepted_endpoints,0
wre_tile_g1250,exceptions,1
wre_tile_g1250,hold_slack_ns,0.006938
wre_tile_g1250,period_ns,0.8
wre_tile_g1250,power_mw,8.06371
wre_tile_g1250,setup_slack_ns,0.073708
wre_tile_g1250,synth_cells,12231
wre_tile_g1250,timed_endpoints,17171
wre_tile_g1250,wire_length_um,72108.8
wre_tile_g1250_base,bench_compute_end_ns,26225
wre_tile_g1250_base,bench_compute_start_ns,12203
wre_tile_g1250_base,bench_iteration_cycles,1286
wre_tile_g1250_base,bench_step_cycles,39
wre_tile_g1250_base,cell_area_um2,2415.59
wre_tile_g1250_base,core_area_um2,3674.98
wre_tile_g1250_base,die_area_um2,3943.95
wre_tile_g1250_base,excepted_endpoints,0
wre_tile_g1250_base,exceptions,1
wre_tile_g1250_base,hold_slack_ns,0.006938
wre_tile_g1250_base,period_ns,0.9009
wre_tile_g1250_base,power_mw,7.42528
wre_tile_g1250_base,setup_slack_ns,0.137947
wre_tile_g1250_base,synth_cells,12231
wre_tile_g1250_base,timed_endpoints,17171
wre_tile_g1250_base,wire_length_um,72108.8
