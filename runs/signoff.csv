name,figure,value
spb_slice-a0,bench_cycles,8618
spb_slice-a0,bench_refill_uplink_pct,100
spb_slice-a0,bench_throughput_pct,100
spb_slice-a0,bench_window_end_ns,4545
spb_slice-a0,bench_window_start_ns,945
spb_slice-a0,cell_area_um2,3075.61
spb_slice-a0,core_area_um2,12312.8
spb_slice-a0,die_area_um2,12554.7
spb_slice-a0,excepted_endpoints,8
spb_slice-a0,exceptions,6
spb_slice-a0,hold_slack_ns,0.005545
spb_slice-a0,period_ns,1
spb_slice-a0,power_mw,20.1011
spb_slice-a0,setup_slack_ns,0.013667
spb_slice-a0,synth_cells,10810
spb_slice-a0,timed_endpoints,24712
spb_slice-a0,wire_length_um,153638
spb_slice-b0,bench_cycles,8618
spb_slice-b0,bench_refill_uplink_pct,100
spb_slice-b0,bench_throughput_pct,100
spb_slice-b0,bench_window_end_ns,4545
spb_slice-b0,bench_window_start_ns,945
spb_slice-b0,cell_area_um2,3066.12
spb_slice-b0,core_area_um2,11623.3
spb_slice-b0,die_area_um2,11859
spb_slice-b0,excepted_endpoints,8
spb_slice-b0,exceptions,6
spb_slice-b0,hold_slack_ns,0.009683
spb_slice-b0,period_ns,1
spb_slice-b0,power_mw,20.1129
spb_slice-b0,setup_slack_ns,0.014487
spb_slice-b0,synth_cells,10810
spb_slice-b0,timed_endpoints,24712
spb_slice-b0,wire_length_um,161254
spb_top-a0,bench_cycles,8618
spb_top-a0,bench_refill_uplink_pct,100
spb_top-a0,bench_throughput_pct,100
spb_top-a0,bench_window_end_ns,4545
spb_top-a0,bench_window_start_ns,945
spb_top-a0,cell_area_um2,19639.2
spb_top-a0,core_area_um2,39639.6
spb_top-a0,die_area_um2,143731
spb_top-a0,hold_slack_ns,0.01266
spb_top-a0,period_ns,1
spb_top-a0,power_mw,199.946
spb_top-a0,setup_slack_ns,0.011414
spb_top-a0,synth_cells,94739
spb_top-a0,wire_length_um,1.65944e+06
