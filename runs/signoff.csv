name,figure,value
spb_slice-a0,bench_cycles,8686
spb_slice-a0,bench_throughput_pct,100
spb_slice-a0,bench_window_end_ns,4526
spb_slice-a0,bench_window_start_ns,926
spb_slice-a0,cell_area_um2,3071.57
spb_slice-a0,core_area_um2,11803.7
spb_slice-a0,die_area_um2,12039.6
spb_slice-a0,excepted_endpoints,8
spb_slice-a0,exceptions,6
spb_slice-a0,hold_slack_ns,0.01138
spb_slice-a0,period_ns,1
spb_slice-a0,power_mw,20.1094
spb_slice-a0,setup_slack_ns,0.006494
spb_slice-a0,synth_cells,10810
spb_slice-a0,timed_endpoints,24712
spb_slice-a0,wire_length_um,148581
