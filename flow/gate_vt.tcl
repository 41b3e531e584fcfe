# SLVT FOR LATE CLOCK GATES
# Clock gates whose enable the routed repair leaves short of ROUTED_SETUP_MARGIN take the SLVT gate of
# the same footprint, whose setup time is shorter. Pins and wires stay as they are. The gated clock
# reaches the registers behind the gate a little earlier, so hold at the fast corner is judged again
# by the final report.
set spef_stem gate_vt
source flow/slow_timing.tcl

set margin $::env(ROUTED_SETUP_MARGIN)
set swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set master [get_property $cell ref_name]
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)(L|R)$} $master -> stem]} continue
  replace_cell $cell [get_lib_cells */${stem}SL]
  incr swapped
  puts "gate_vt: [get_full_name $cell] $master to ${stem}SL"
}
puts [format "gate_vt: %d clock gates to SLVT, setup slack %.1f ps" $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
write_db $::env(DATABASE_OUT)
