name,figure,value
abe_tile,bench_block_cycles,10239
abe_tile,bench_run_end_ns,29706
abe_tile,bench_run_start_ns,5329
abe_tile,bench_steady_end_ns,29731
abe_tile,bench_steady_start_ns,17689
abe_tile,cell_area_um2,4262.11
abe_tile,core_area_um2,6768.85
abe_tile,die_area_um2,6948.48
abe_tile,excepted_endpoints,0
abe_tile,exceptions,5
abe_tile,hold_slack_ns,0.007986
abe_tile,period_ns,1.176
abe_tile,power_mw,7.73195
abe_tile,setup_slack_ns,0.025703
abe_tile,synth_cells,20630
abe_tile,timed_endpoints,28065
abe_tile,wire_length_um,169013
