# MACROS BY ROLE
# Roles follow the master and the instance name: tables under the calibration unit, banks and
# headers by their lane, reorder-buffer SRAMs by their index.
set block [ord::get_db_block]
set tables {}
set banks {}
set headers {}
set rob {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set lane -1
  regexp {lane[^0-9]*([0-9]+)} $name -> lane
  switch -glob [$master getName] {
    fakeram7_256x32 {
      if {[string match -nocase *cal* $name]} {
        lappend tables $inst
      } else {
        dict lappend banks $lane $inst
      }
    }
    fakeregfile_32x46 { dict set headers $lane $inst }
    fakeregfile_64x64 { lappend rob $inst }
    default { error "Floorplan: no rule for macro $name of [$master getName]" }
  }
}
proc by_name {insts} { lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts }
set tables [by_name $tables]
set rob [by_name $rob]
set lanes [lsort -integer [dict keys $banks]]
if {[llength $tables] != 6 || [llength $rob] != 4 || -1 in $lanes} {
  error "Floorplan: found [llength $tables] tables, [llength $rob] reorder-buffer SRAMs and lanes $lanes"
}

# GRID AND CORE
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# MACRO GRID
# The SRAM pins lie on M4, where the router reaches them only on a track, and the tracks are
# 48 nm apart while rows are 270 nm high. Macros stand on multiples of the least common step of
# the two (2.16 um) from the core's south edge, so that each pin is on a track and each macro
# edge on a row edge.
set tech [[ord::get_db] getTech]
set pin_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
proc common_divisor {a b} { expr {$b == 0 ? $a : [common_divisor $b [expr {$a % $b}]]} }
set macro_grid [ord::dbu_to_microns [expr {$row_step * $track_pitch / [common_divisor $row_step $track_pitch]}]]

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Places a macro with its lower-left corner at core coordinates, on the manufacturing grid
# across and rounded up onto the macro grid, never past the north or east edge, and fixes it
# for the later steps.
proc place_at {inst x y orientation} {
  global core_left core_bottom core_width core_height macro_grid
  lassign [size_of $inst] width height
  set x [expr {min(round($x * 1000) / 1000.0, $core_width - $width)}]
  set highest [expr {floor(($core_height - $height) / $macro_grid + 1e-6) * $macro_grid}]
  set y [expr {min(ceil($y / $macro_grid - 1e-6) * $macro_grid, $highest)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Pin edges face west in R0 and east in MY. Macros stand flush with the core edge or at
# least edge_gap from it, so that the rows between them and the edge keep their taps.
set edge_gap 14.0
set pin_channel 14.0
lassign [size_of [lindex $tables 0]] ram_width ram_height
lassign [size_of [lindex $rob 0]] rob_width rob_height
lassign [size_of [lindex [dict values $headers] 0]] header_width header_height

# BANDS
# One band of two lanes for every ram height, the lowest flush with the south edge. The highest
# stands at least edge_gap below the north edge where that leaves 5 um between bands, with a
# pitch on the macro grid so that rounding onto it keeps edge_gap; else it is as high as the
# macro grid allows.
set band_count [expr {([llength $lanes] + 1) / 2}]
set band_room [expr {max(1, $band_count - 1)}]
set band_gap [expr {($core_height - $edge_gap - $band_count * $ram_height) / $band_room}]
if {$band_gap < 5.0} {
  set band_gap [expr {($core_height - $band_count * $ram_height) / $band_room}]
}
set band_pitch [expr {floor(($ram_height + $band_gap) / $macro_grid + 1e-6) * $macro_grid}]
set band_gap [expr {$band_pitch - $ram_height}]
if {$band_gap < 5.0} { error "Floorplan: $band_count bands of [format %.1f $ram_height] um do not fit a core of [format %.1f $core_height] um" }

# CALIBRATION TABLES
# Two columns, copy 0 west and copy 1 east, one row for each subsystem in line with a band.
# Their pins face each other across the calibration logic.
set table_west $edge_gap
set table_east [expr {$table_west + $ram_width + $pin_channel}]
foreach inst $tables index {0 1 2 3 4 5} {
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    place_at $inst $table_west [expr {$row * $band_pitch}] MY
  } else {
    place_at $inst $table_east [expr {$row * $band_pitch}] R0
  }
}

# STUB BANKS
# In each lane bank 0 faces east and bank 1 west, across the lane's queue and bank select.
# The two lanes of a band stand back to back.
set distribution_width 16.0
set bank_start [expr {$table_east + $ram_width + $distribution_width}]
set lane_width [expr {2 * $ram_width + $pin_channel}]
foreach lane $lanes {
  set pair [by_name [dict get $banks $lane]]
  if {[llength $pair] != 2} { error "Floorplan: lane $lane has [llength $pair] banks" }
  set x [expr {$bank_start + ($lane % 2) * $lane_width}]
  set y [expr {($lane / 2) * $band_pitch}]
  place_at [lindex $pair 0] $x $y MY
  place_at [lindex $pair 1] [expr {$x + $ram_width + $pin_channel}] $y R0
}

# HEADERS
# East of the banks at the start of the lane datapaths, pins west. The lower lane's header is
# flush with the bottom of its band and the upper lane's within a step of the macro grid of its
# top, so that the edge rule holds for them as for the banks.
set header_x [expr {$bank_start + 2 * $lane_width + $pin_channel}]
dict for {lane inst} $headers {
  set band_bottom [expr {($lane / 2) * $band_pitch}]
  set offset [expr {($lane % 2) * floor(($ram_height - $header_height) / $macro_grid) * $macro_grid}]
  place_at $inst $header_x [expr {$band_bottom + $offset}] R0
}

# REORDER BUFFER
# One column edge_gap from the east edge, pins west towards the collector, at least 3 um apart
# on the macro grid and centred on the core with edge_gap to north and south where that fits,
# else packed from the south edge.
set rob_count [llength $rob]
set rob_x [expr {$core_width - $edge_gap - $rob_width}]
set rob_pitch [expr {ceil(($rob_height + 3.0) / $macro_grid - 1e-6) * $macro_grid}]
set rob_span [expr {($rob_count - 1) * $rob_pitch + $rob_height}]
if {$core_height - 2 * $edge_gap - $rob_span >= 2 * $macro_grid} {
  set rob_y [expr {($core_height - $rob_span) / 2}]
} else {
  set rob_pitch [expr {ceil($rob_height / $macro_grid - 1e-6) * $macro_grid}]
  set rob_y 0.0
}
foreach inst $rob index {0 1 2 3} {
  place_at $inst $rob_x [expr {$rob_y + $index * $rob_pitch}] R0
}

# MACRO REPORT
# Each signal pin of a macro has to lie on an M4 track.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-60s %-18s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {($pin_y - [lindex $pin_tracks 0]) % $track_pitch != 0} {
        error "Floorplan: [$iterm getName] at [ord::dbu_to_microns $pin_y] um is on no M4 track"
      }
    }
  }
}
