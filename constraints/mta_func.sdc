# CLOCKS
create_clock -name clk -period 712.7 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# TEST CONTROLS
# Functional mode: the clock muxes pass clk and hclk, the reset synchronizer is in use and the scan chains hold.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock muxes keep a redundant term of both clocks, so the timer sees scan_clk through them although test_mode
# selects clk and hclk. Holding scan_clk at 0 changes no logic value here.
set_case_analysis 0 [get_ports scan_clk]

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

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 330 [get_ports {stub* bx_*}]
set_input_delay {*}$core -min 0 [get_ports {stub* bx_*}]
set_input_delay {*}$core -max 250 [get_ports cand_*]
set_input_delay {*}$core -min 0 [get_ports cand_*]
set_output_delay {*}$core -max 290 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# AHB PORTS
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set_input_delay {*}$ahb -max 1100 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1100 [get_ports {hreadyout hresp hrdata}]
set_output_delay {*}$ahb -min 0 [get_ports {hreadyout hresp hrdata}]

# SCAN PORTS
# Chains 0 to 14 hold core flops and chain 15 the AHB flops, so each chain's ends are timed to the clock of its flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 214 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ahb -max 750 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 214 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ahb -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]

# CORE RESET
# rst_n is asynchronous and released through the reset synchronizer: bound it by one core period, with no hold check.
set_max_delay -ignore_clock_latency 712.7 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# REGISTER BRIDGE
# The bridge is the only logic between clk and hclk: request, acknowledge and resets pass two-stage synchronizers,
# and address, data and control are held while the request is up. Bound each way by one core period, with no hold check.
set_max_delay -ignore_clock_latency 712.7 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 712.7 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
