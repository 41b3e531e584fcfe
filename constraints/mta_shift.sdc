# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: both clock muxes pass scan_clk, rst_n bypasses the reset synchronizer and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The clock muxes keep a redundant term of both clocks, so the timer sees clk and hclk through them although test_mode
# selects scan_clk. Holding them at 0 changes no logic value here.
set_case_analysis 0 [get_ports {clk hclk}]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# OTHER PORTS
# The tester drives every other port in step with scan_clk, rst_n too, since test_mode bypasses its synchronizer.
set tester_inputs [get_ports {rst_n bx_* cand_* stub* hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set_input_delay {*}$scan -max 3000 $tester_inputs
set_input_delay {*}$scan -min 0 $tester_inputs
set_output_delay {*}$scan -max 3000 [get_ports {out_* hreadyout hresp hrdata}]
set_output_delay {*}$scan -min 0 [get_ports {out_* hreadyout hresp hrdata}]
