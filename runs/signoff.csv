name,figure,value
mta,bench_fits_per_crossing,24
mta,bench_latency_cycles,104
mta,bench_two_frame_burst_drops,21
mta,bench_window_end_ns,624
mta,bench_window_start_ns,400
mta,cell_area_um2,20625.2
mta,core_area_um2,38727.3
mta,die_area_um2,40470.3
mta,excepted_endpoints,186
mta,exceptions,12
mta,hold_slack_ns,0.009525
mta,max_delays_ns,0.7127
mta,period_ns,0.7127
mta,power_mw,279.125
mta,setup_slack_ns,0.016607
mta,synth_cells,119257
mta,timed_endpoints,98453
mta,wire_length_um,902912
