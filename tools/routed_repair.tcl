# TIMING REPAIR ON THE ROUTED DATABASE
# Paths that detailed routing left short of ROUTED_SETUP_MARGIN are repaired on extracted
# parasitics, in both modes and at both corners. Each round routes the changed nets again and
# extracts them, and a round that loses is undone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
source flow/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(DATABASE_OUT)
