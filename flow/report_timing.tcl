# TIMING REPORT
# Setup paths at the slow corner and hold paths at the fast one, the shift mode's too once it is
# read. The worst slacks and the total negative slack are over all corners and modes. The stage
# names the report and sets the parasitics: placement estimates up to the tree, global routes
# after global routing, and at the end the extracted parasitics that the final report has read.
set stage [expr {[info exists ::timing_stage] ? $::timing_stage : "place"}]
switch $stage {
  place - cts { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
if {$stage ne "place"} {
  report_checks -path_delay min -scenes shift_fast -group_path_count 5 -digits 1 >> $report
}
