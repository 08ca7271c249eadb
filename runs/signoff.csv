name,figure,value
abe_tile,bench_block_cycles,10239
abe_tile,bench_run_end_ns,32111
abe_tile,bench_run_start_ns,7651
abe_tile,bench_steady_end_ns,32164
abe_tile,bench_steady_start_ns,20122
abe_tile,cell_area_um2,4085.97
abe_tile,core_area_um2,6515.51
abe_tile,die_area_um2,6695.14
abe_tile,excepted_endpoints,0
abe_tile,exceptions,5
abe_tile,hold_slack_ns,0.006534
abe_tile,period_ns,1.176
abe_tile,power_mw,7.07946
abe_tile,setup_slack_ns,0.05459
abe_tile,synth_cells,19369
abe_tile,timed_endpoints,27313
abe_tile,wire_length_um,148040
