# TIMING AFTER GLOBAL ROUTING
set ::timing_stage global_route
source flow/report_timing.tcl
