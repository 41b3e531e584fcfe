# PORT SETUP AND HOLD OF THE ROUTED NETLIST
# Every input is timed from the clock port with no delay, one clock at a time, so that its figures
# read as in a timing model: setup is the period less the port's slack, hold the negated slack. A
# timing model leaves the clock uncertainty to its user, so it is 0 here, and paths into the other
# clocks are cut for the pass. The constraints are read as before the tree, where the port budgets
# count from the clock port and can be replaced. Ports held by case analysis and ports
# that drive no pin are left out.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
read_spef $::env(SPEF)

set ports [lsort [lmap input [all_inputs -no_clocks] { get_full_name $input }]]
set clocks [lsort [lmap item [all_clocks] { get_name $item }]]
set out [open $::env(PORT_TIMING) w]
puts $out "port clock setup_ps hold_ps"
foreach clock $clocks {
  set others [lsearch -all -inline -not -exact $clocks $clock]
  if {[llength $others]} { set_false_path -from [get_clocks $clock] -to [get_clocks $others] }
  set_input_delay 0 -clock $clock [get_ports $ports]
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} continue
    set net [get_nets -quiet $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.2f [expr {$period - $setup}]] : "-"}]
    set hold [expr {[string is double -strict $hold] && abs($hold) < 1e6 ? [format %.2f [expr {-$hold}]] : "-"}]
    if {$setup ne "-" || $hold ne "-"} { puts $out "$port $clock $setup $hold" }
  }
  if {[llength $others]} { unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $others] }
}
close $out
