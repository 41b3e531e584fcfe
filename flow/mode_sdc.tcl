# CONSTRAINTS OF ONE MODE, WRITTEN OUT
# Read after the tree, the port budgets count from the register clock pin nearest the mean clock
# arrival; write_sdc keeps that pin and the budgets as numbers, with nothing sourced. The parasitics
# come first, so that the pin is chosen on extracted wires.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
