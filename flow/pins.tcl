# PORT ORDER ALONG EACH EDGE
# West runs south to north, north runs west to east, east runs south to north. Buses go bit 0 first.
# The AHB and test ports stand on the north edge east of the stub banks, which may reach that edge.
# Ports that no list names go to the end of the edge that their direction gives.
set west_order  {stub0_valid stub0_data stub1_valid stub1_data rst_n clk bx_start bx_bc0
                 stub2_valid stub2_data cand_valid cand_data}
set east_order  {out_valid out_data out_last out_bx}
set ahb_order   {hclk hresetn hsel htrans hwrite hsize hburst hprot hready haddr hwdata
                 hreadyout hresp hrdata}
set test_order  {scan_clk test_mode scan_en scan_in scan_out}

# PORTS BY BUS
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit]} { set bus $name; set bit 0 }
  if {$bit eq ""} { set bit 0 }
  dict lappend ports $bus [list $bit $name [$bterm getIoType]]
}

# EDGE OF EACH PORT
set edge_ports {west {} east {} ahb {} test {}}
foreach group {west east ahb test} {
  foreach bus [set ${group}_order] {
    if {![dict exists $ports $bus]} continue
    foreach bit [lsort -integer -index 0 [dict get $ports $bus]] {
      dict lappend edge_ports $group [lindex $bit 1]
    }
    dict unset ports $bus
  }
}
dict for {bus bits} $ports {
  set group [expr {[lindex $bits 0 2] eq "OUTPUT" ? "east" : "west"}]
  foreach bit [lsort -integer -index 0 $bits] { dict lappend edge_ports $group [lindex $bit 1] }
}

# TRACKS AND SPANS
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_left   [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

set side_layer  M4
set top_layer   M5
set side_tracks [lmap y [[$block findTrackGrid [$tech findLayer $side_layer]] getGridY] { ord::dbu_to_microns $y }]
set top_tracks  [lmap x [[$block findTrackGrid [$tech findLayer $top_layer]] getGridX] { ord::dbu_to_microns $x }]

# Pins are spread evenly over a span of the edge, each on the nearest free track.
proc place_along {names layer tracks from to fixed_coordinate vertical_edge order_file edge} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set used {}
  set index 0
  foreach name $names {
    set wanted [expr {$from + ($index + 0.5) * $step}]
    set best {}
    foreach track $tracks {
      if {[dict exists $used $track]} continue
      if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} { set best $track }
    }
    dict set used $best 1
    if {$vertical_edge} {
      set location [list $fixed_coordinate $best]
    } else {
      set location [list $best $fixed_coordinate]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    puts $order_file [format "%s %d %s %.3f %.3f" $edge $index $name {*}$location]
    incr index
  }
}

# PLACEMENT
file mkdir $::env(RESULTS_DIR)
set order_file [open $::env(RESULTS_DIR)/pin_order.txt w]
place_along [dict get $edge_ports west] $side_layer $side_tracks \
  [expr {$die_bottom + 0.05 * $die_height}] [expr {$die_top - 0.05 * $die_height}] $die_left 1 $order_file west
place_along [dict get $edge_ports east] $side_layer $side_tracks \
  [expr {$die_bottom + 0.20 * $die_height}] [expr {$die_top - 0.20 * $die_height}] $die_right 1 $order_file east
place_along [dict get $edge_ports ahb] $top_layer $top_tracks \
  [expr {$die_left + 0.64 * $die_width}] [expr {$die_left + 0.84 * $die_width}] $die_top 0 $order_file north
place_along [dict get $edge_ports test] $top_layer $top_tracks \
  [expr {$die_left + 0.86 * $die_width}] [expr {$die_left + 0.97 * $die_width}] $die_top 0 $order_file north
close $order_file
