# SLVT FOR LATE ENDPOINTS
# Endpoints that the routed repair leaves short of ROUTED_SETUP_MARGIN take the SLVT cell of the same
# footprint where their cell matches the pattern, whose first group is the name without its VT
# suffix. Pins and wires stay as they are.
proc swap_late_endpoints {pattern step what} {
  set margin $::env(ROUTED_SETUP_MARGIN)
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set master [get_property $cell ref_name]
    if {![regexp $pattern $master -> stem]} continue
    replace_cell $cell [get_lib_cells */${stem}SL]
    incr swapped
    puts "$step: [get_full_name $cell] $master to ${stem}SL"
  }
  puts [format "%s: %d %s to SLVT, setup slack %.1f ps" $step $swapped $what \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
