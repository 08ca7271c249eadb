name,figure,value
abe_tile,bench_block_cycles,10240
abe_tile,bench_block_move_in,1537
abe_tile,bench_block_move_out,1537
abe_tile,bench_run_end_ns,56196
abe_tile,bench_run_start_ns,7651
abe_tile,bench_steady_end_ns,44170
abe_tile,bench_steady_start_ns,20085
abe_tile,cell_area_um2,3980.76
abe_tile,core_area_um2,6765.12
abe_tile,die_area_um2,6948.01
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.010181
abe_tile,period_ns,1.176
abe_tile,power_mw,7.48283
abe_tile,setup_slack_ns,0.068523
abe_tile,synth_cells,19189
abe_tile,timed_endpoints,27326
abe_tile,wire_length_um,161378
abe_top,bench_block_cycles,10240
abe_top,bench_block_move_in,1537
abe_top,bench_block_move_out,1537
abe_top,bench_run_end_ns,56196
abe_top,bench_run_start_ns,7651
abe_top,bench_steady_end_ns,44170
abe_top,bench_steady_start_ns,20085
abe_top,cell_area_um2,12805.3
abe_top,core_area_um2,82019.4
abe_top,die_area_um2,145567
abe_top,excepted_endpoints,12658
abe_top,exceptions,20
abe_top,hold_slack_ns,0.00739
abe_top,max_delays_ns,1
abe_top,period_ns,1.176
abe_top,power_mw,143.98
abe_top,setup_slack_ns,0.014311
abe_top,synth_cells,40592
abe_top,timed_endpoints,82601
abe_top,wire_length_um,1.89639e+06
