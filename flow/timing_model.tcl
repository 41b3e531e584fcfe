# TIMING MODEL OF ONE CORNER
# Each corner is written in a session of its own: with several loaded, a faster corner's model takes
# the slow clock-to-output. The constraints come without set_driving_cell, whose delay would count
# into every arc of the clock ports.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(LIBERTY)
