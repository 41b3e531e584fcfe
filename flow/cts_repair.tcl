# SRAM CLOCK PINS
# An SRAM clock pin loads as much as 80 register clock pins (25 fF), so an SRAM put on a leaf of
# the tree comes 100 ps late and slows the registers there. Each SRAM gets a buffer of its own
# beside its clock pins instead, fed from the net one level above the leaf of its own clock net
# nearest to it; the buffer then stands in for a leaf buffer. Only nets behind an even number of
# inverters qualify.
set block [ord::get_db_block]
set sram_buffer [lindex $::env(CTS_BUF_LIST) end]

proc tree_leaves {net driver inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set flip [expr {$inverted ^ [string match INV* [$master getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet] $inst $flip]
        }
      }
    } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && !$inverted} { lappend leaves [list $net $driver] }
  return $leaves
}

set srams {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend srams $inst_name [list $pin_name $net_name]
}

dict for {inst_name pins} $srams {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set root [$block findNet $net_name]
  set iterms [lmap pin $pins { $inst findITerm [lindex $pin 0] }]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

  set best {}
  foreach leaf [tree_leaves $root [[$root getFirstOutput] getInst] 0] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $driver] }
  }
  if {$best eq ""} { error "Clock tree: no leaf of $net_name for $inst_name" }
  lassign $best distance leaf driver
  set feed [expr {[regexp {^BUF} [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : $leaf}]
  foreach iterm $iterms { $iterm connect $feed }

  set box [$inst getBBox]
  set clearance [ord::microns_to_dbu 2.0]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
  insert_buffer -buffer_cell $sram_buffer -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] \
    -location [list [ord::dbu_to_microns $side] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "Clock tree: %s on %s, above leaf %s %.1f um away" $inst_name [$feed getName] \
    [$leaf getName] [ord::dbu_to_microns $distance]]
}

# CLOCK BUFFERS OFF THE ROW ENDS
# Rows stop short of the macros and of the core edge, so the rails of a row end reach the nearest
# M5 strap over a stub of up to one strap pitch. A clock buffer draws five to ten times what a
# logic cell draws, and those that the tree builder and the SRAM clocks leave at a row end gave
# the highest local drop of the grid. Each one within a strap pitch of a row end moves a strap
# pitch into its row and is held there while the rest is legalized.
set strap_pitch [ord::microns_to_dbu 2.7]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set fixed_at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps_fixed {left right spans} {
  foreach span $spans {
    lassign $span fixed_left fixed_right
    if {$fixed_left < $right && $fixed_right > $left} { return 1 }
  }
  return 0
}

set held {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set clock_buffer 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_buffer 1
    }
  }
  if {!$clock_buffer} continue
  set box [$inst getBBox]
  set row_y [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {![dict exists $rows_at $row_y]} continue
  foreach span [dict get $rows_at $row_y] {
    lassign $span row_left row_right
    if {[$box xMin] < $row_left || [$box xMax] > $row_right} continue
    if {$row_right - $row_left < 2 * ($strap_pitch + $width)} break
    if {[$box xMin] - $row_left < $strap_pitch} {
      set x [expr {$row_left + $strap_pitch}]
      set step $site_width
    } elseif {$row_right - [$box xMax] < $strap_pitch} {
      set x [expr {$row_right - $strap_pitch - $width}]
      set step -$site_width
    } else {
      break
    }
    set x [expr {$row_left + ($x - $row_left) / $site_width * $site_width}]
    set fixed [expr {[dict exists $fixed_at $row_y] ? [dict get $fixed_at $row_y] : {}}]
    while {[overlaps_fixed $x [expr {$x + $width}] $fixed]} {
      set x [expr {$x + $step}]
    }
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend fixed_at $row_y [list $x [expr {$x + $width}]]
    lappend held $inst
    break
  }
}
puts "Clock tree: [llength $held] clock buffers moved off row ends"

# LEGAL PLACES
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# CONSTRAINTS ON THE TREE
source flow/modes.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner and hold at both, in both modes, to the flow's margins.
repair_timing_helper

# The repair above leaves an end short of hold where mending it would cost setup slack. A hold
# miss fails at any clock rate and a setup miss only at this one, so hold may take setup slack at
# the ends that still miss it.
repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# TIMING REPORT
set ::timing_stage cts
source flow/report_timing.tcl
