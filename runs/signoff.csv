name,figure,value
mta,bench_fits_per_crossing,24
mta,bench_latency_cycles,88
mta,bench_two_frame_burst_drops,0
mta,bench_window_end_ns,744
mta,bench_window_start_ns,520
mta,cell_area_um2,25730.1
mta,core_area_um2,43987
mta,die_area_um2,45843.7
mta,excepted_endpoints,188
mta,exceptions,12
mta,hold_slack_ns,0.00897
mta,max_delays_ns,0.7127
mta,period_ns,0.7127
mta,setup_slack_ns,0.007979
mta,synth_cells,140651
mta,timed_endpoints,124542
mta,wire_length_um,1.25623e+06
