# FUNCTIONAL AND SHIFT MODES
# Shift mode runs both trees from scan_clk, and there the bus-clock registers launch into the core
# clock's bridge registers and synchronizers with no exception. Its hold is repaired together with
# the functional mode's, at both corners.
# The first mode named takes the place of the flow's unnamed one and drops its constraints, so the
# functional constraints are read again under their own name. Read after the tree, the port
# delays count from the mean clock arrival at the registers, which needs the mode's scenes to be
# defined before its constraints are read.
set ::clock_tree_built 1
set_mode func
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(SHIFT_CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
set_mode func
