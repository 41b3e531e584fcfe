# SLVT FOR LATE CAPTURE REGISTERS
# Endpoints that the routed repair leaves short of ROUTED_SETUP_MARGIN take the SLVT flop of the same
# footprint, whose setup time is shorter. Pins, wires and the clock arrival stay as they are; hold
# at the fast corner is judged by the final report, and the flop launches its own paths a little
# earlier, which only the registers it feeds see.
set spef_stem register_vt
source flow/slow_timing.tcl

set margin $::env(ROUTED_SETUP_MARGIN)
set swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set master [get_property $cell ref_name]
  if {![regexp {^(SDFH.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
  replace_cell $cell [get_lib_cells */${stem}SL]
  incr swapped
  puts "register_vt: [get_full_name $cell] $master to ${stem}SL"
}
puts [format "register_vt: %d capture registers to SLVT, setup slack %.1f ps" $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
write_db $::env(DATABASE_OUT)
