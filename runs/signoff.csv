name,figure,value
spg_tile,bench_engine_products_per_kcycle,7781
spg_tile,bench_even_rows_products_per_kcycle,7223
spg_tile,bench_lane_products_per_kcycle,972
spg_tile,bench_window_end_ns,15722
spg_tile,bench_window_start_ns,12161
spg_tile,cell_area_um2,11511.8
spg_tile,core_area_um2,23471.4
spg_tile,die_area_um2,24172.3
spg_tile,excepted_endpoints,0
spg_tile,exceptions,4
spg_tile,hold_slack_ns,0.008547
spg_tile,period_ns,0.9
spg_tile,power_mw,100.207
spg_tile,setup_slack_ns,0.031626
spg_tile,synth_cells,60698
spg_tile,timed_endpoints,58288
spg_tile,wire_length_um,653260
