name,figure,value
spg_engine,bench_engine_products_per_kcycle,7799
spg_engine,bench_even_rows_products_per_kcycle,7223
spg_engine,bench_lane_products_per_kcycle,974
spg_engine,bench_window_end_ns,14473
spg_engine,bench_window_start_ns,10911
spg_engine,cell_area_um2,17957.3
spg_engine,core_area_um2,217754
spg_engine,die_area_um2,222128
spg_engine,excepted_endpoints,551
spg_engine,exceptions,16
spg_engine,hold_slack_ns,0.00952
spg_engine,max_delays_ns,0.9
spg_engine,period_ns,0.9
spg_engine,power_mw,512.356
spg_engine,setup_slack_ns,0.043591
spg_engine,synth_cells,72774
spg_engine,timed_endpoints,92139
spg_engine,wire_length_um,1.96318e+06
spg_engine_b,bench_engine_products_per_kcycle,7799
spg_engine_b,bench_even_rows_products_per_kcycle,7223
spg_engine_b,bench_lane_products_per_kcycle,974
spg_engine_b,bench_window_end_ns,14473
spg_engine_b,bench_window_start_ns,10911
spg_engine_b,cell_area_um2,17957.3
spg_engine_b,core_area_um2,217754
spg_engine_b,die_area_um2,222128
spg_engine_b,excepted_endpoints,551
spg_engine_b,exceptions,16
spg_engine_b,hold_slack_ns,0.007284
spg_engine_b,max_delays_ns,0.9
spg_engine_b,period_ns,0.9
spg_engine_b,power_mw,512.363
spg_engine_b,setup_slack_ns,0.043482
spg_engine_b,synth_cells,72683
spg_engine_b,timed_endpoints,92187
spg_engine_b,wire_length_um,1.96629e+06
spg_engine_c,bench_engine_products_per_kcycle,7799
spg_engine_c,bench_even_rows_products_per_kcycle,7223
spg_engine_c,bench_lane_products_per_kcycle,974
spg_engine_c,bench_window_end_ns,14473
spg_engine_c,bench_window_start_ns,10911
spg_engine_c,cell_area_um2,17957.3
spg_engine_c,core_area_um2,217754
spg_engine_c,die_area_um2,222128
spg_engine_c,excepted_endpoints,586
spg_engine_c,exceptions,16
spg_engine_c,hold_slack_ns,0.007284
spg_engine_c,max_delays_ns,0.9
spg_engine_c,period_ns,0.9
spg_engine_c,power_mw,512.363
spg_engine_c,setup_slack_ns,0.043385
spg_engine_c,synth_cells,72797
spg_engine_c,timed_endpoints,92188
spg_engine_c,wire_length_um,1.96647e+06
spg_engine_d,bench_engine_products_per_kcycle,7799
spg_engine_d,bench_even_rows_products_per_kcycle,7223
spg_engine_d,bench_lane_products_per_kcycle,974
spg_engine_d,bench_window_end_ns,14473
spg_engine_d,bench_window_start_ns,10911
spg_engine_d,cell_area_um2,17755.2
spg_engine_d,core_area_um2,217754
spg_engine_d,die_area_um2,222128
spg_engine_d,excepted_endpoints,603
spg_engine_d,exceptions,16
spg_engine_d,hold_slack_ns,0.010032
spg_engine_d,max_delays_ns,0.9
spg_engine_d,period_ns,0.9
spg_engine_d,power_mw,511.506
spg_engine_d,setup_slack_ns,0.012784
spg_engine_d,synth_cells,72835
spg_engine_d,timed_endpoints,92225
spg_engine_d,wire_length_um,1.94657e+06
spg_tile,bench_engine_products_per_kcycle,7799
spg_tile,bench_even_rows_products_per_kcycle,7223
spg_tile,bench_lane_products_per_kcycle,974
spg_tile,bench_window_end_ns,14473
spg_tile,bench_window_start_ns,10911
spg_tile,cell_area_um2,11484.4
spg_tile,core_area_um2,23471.4
spg_tile,die_area_um2,24172.3
spg_tile,excepted_endpoints,0
spg_tile,exceptions,4
spg_tile,hold_slack_ns,0.008914
spg_tile,period_ns,0.9
spg_tile,power_mw,100.979
spg_tile,setup_slack_ns,0.047744
spg_tile,synth_cells,60805
spg_tile,timed_endpoints,58292
spg_tile,wire_length_um,628041
spg_tile_b,bench_engine_products_per_kcycle,7799
spg_tile_b,bench_even_rows_products_per_kcycle,7223
spg_tile_b,bench_lane_products_per_kcycle,974
spg_tile_b,bench_window_end_ns,14473
spg_tile_b,bench_window_start_ns,10911
spg_tile_b,cell_area_um2,11484.4
spg_tile_b,core_area_um2,23471.4
spg_tile_b,die_area_um2,24172.3
spg_tile_b,excepted_endpoints,0
spg_tile_b,exceptions,4
spg_tile_b,hold_slack_ns,0.008914
spg_tile_b,period_ns,0.9
spg_tile_b,power_mw,100.98
spg_tile_b,setup_slack_ns,0.047744
spg_tile_b,synth_cells,61142
spg_tile_b,timed_endpoints,58300
spg_tile_b,wire_length_um,628384
