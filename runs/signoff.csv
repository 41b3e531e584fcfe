name,figure,value
mta,bench_fits_per_crossing,24
mta,bench_latency_cycles,88
mta,bench_two_frame_burst_drops,0
mta,bench_window_end_ns,984
mta,bench_window_start_ns,760
mta,cell_area_um2,27774.8
mta,core_area_um2,46678.4
mta,die_area_um2,48590.4
mta,hold_slack_ns,0.008491
mta,period_ns,0.7127
mta,power_mw,132.814
mta,setup_slack_ns,0.009567
mta,synth_cells,152315
mta,wire_length_um,1.34575e+06
