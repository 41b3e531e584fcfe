# ROUTED DATABASE AT THE SLOW CORNER
# Functional mode, parasitics extracted from the wires; the caller names the SPEF in spef_stem.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(DATABASE_IN)
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef_stem.spef
read_spef $::env(RESULTS_DIR)/$spef_stem.spef
