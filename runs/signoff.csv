name,figure,value
cgra_cluster,bench_fma_per_cycle,32
cgra_cluster,bench_window_end_ns,828.125
cgra_cluster,bench_window_start_ns,79.375
cgra_cluster,cell_area_um2,1571.96
cgra_cluster,core_area_um2,72457.9
cgra_cluster,die_area_um2,73708.2
cgra_cluster,excepted_endpoints,224
cgra_cluster,exceptions,6
cgra_cluster,hold_slack_ns,0.010415
cgra_cluster,max_delays_ns,11.25
cgra_cluster,period_ns,1.25
cgra_cluster,power_mw,44.6177
cgra_cluster,setup_slack_ns,0.059989
cgra_cluster,synth_cells,4289
cgra_cluster,timed_endpoints,16572
cgra_cluster,wire_length_um,144842
cgra_tile,bench_fma_per_cycle,32
cgra_tile,bench_window_end_ns,828.125
cgra_tile,bench_window_start_ns,79.375
cgra_tile,cell_area_um2,3401.97
cgra_tile,core_area_um2,5513.06
cgra_tile,die_area_um2,5674.61
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.008179
cgra_tile,period_ns,1.25
cgra_tile,power_mw,4.08737
cgra_tile,setup_slack_ns,0.059345
cgra_tile,synth_cells,19286
cgra_tile,timed_endpoints,17736
cgra_tile,wire_length_um,150534
