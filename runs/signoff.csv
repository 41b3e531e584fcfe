name,figure,value
mta,bench_fits_per_crossing,24
mta,bench_latency_cycles,88
mta,bench_two_frame_burst_drops,0
mta,bench_window_end_ns,744
mta,bench_window_start_ns,520
mta,cell_area_um2,25946.8
mta,core_area_um2,44130.7
mta,die_area_um2,45990
mta,excepted_endpoints,188
mta,exceptions,12
mta,hold_slack_ns,0.009004
mta,max_delays_ns,0.7127
mta,period_ns,0.7127
mta,setup_slack_ns,0.011504
mta,synth_cells,138562
mta,timed_endpoints,125022
mta,wire_length_um,1.26428e+06
