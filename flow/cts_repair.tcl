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

# SCAN ORDER
# With SCAN_ORDER_BY_TREE at 1 the chains are put in order again by the tree (flow/scan_order.tcl);
# at 0, the default, they stay as stitched after global placement. Either way the chains as they
# stand after this stage are written to scan_chains_cts.txt.
if {$::env(SCAN_ORDER_BY_TREE)} {
  source flow/scan_order.tcl
} else {
  file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_cts.txt
}

# LEGAL PLACES
detailed_placement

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
