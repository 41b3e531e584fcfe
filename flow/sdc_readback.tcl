# HAND-OFF CONSTRAINTS READ BACK
# The open timer reads one mode's written constraints on the hand-off netlist and SPEF, with
# nothing else, and gives the mode's worst slacks at the corner of its Liberty.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set out [open $::env(REPORT) w]
puts $out "setup_slack_ps [format %.2f [worst_slack -max]]"
puts $out "hold_slack_ps [format %.2f [worst_slack -min]]"
close $out
