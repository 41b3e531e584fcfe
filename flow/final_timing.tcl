# TIMING ON EXTRACTED PARASITICS
# Both modes at both corners. Reading the constraints again sets the port loads anew, so the
# parasitics are read again after them.
source flow/modes.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::timing_stage final
source flow/report_timing.tcl
