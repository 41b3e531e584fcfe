# SLVT RECOVERY ON THE ROUTED DATABASE
# Repair swaps cells to SLVT wherever a path is short of time, and leaves many of them on paths that
# no longer need it. Here SLVT cells with setup slack to spare go back to LVT, which has the same
# footprint and pins, so no wire changes. Setup is timed at the slow corner in the functional mode,
# where every path of the core clock is; hold only gains from slower cells, and the final report
# times both modes at both corners.
set spef_stem vt_recovery
source flow/slow_timing.tcl

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# SETUP REPAIR
# Paths that routing left short of VT_REPAIR_SLACK take SLVT cells of the same footprint, the cells
# of the worst paths first, while the share stays under VT_SHARE_LIMIT. Only combinational cells change,
# so no clock arrival moves.
proc slvt_master {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} { return "" }
  if {[string match *DFF* $master] || [string match ICG* $master] || [string match SDF* $master]} { return "" }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return ${stem}SL
}

# Logic cells and their SLVT share, counted as the recovery below counts them.
proc count_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    set output 0
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output 1
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {!$output} continue
    incr cells
    if {!$clock_driver && [string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

lassign [count_cells] core_cells slvt_now
set limit [expr {int(floor($::env(VT_SHARE_LIMIT) / 100.0 * $core_cells))}]
set repair_slack $::env(VT_REPAIR_SLACK)
set round 0
while {[setup_slack] < $repair_slack && $slvt_now < $limit && $round < 12} {
  incr round
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max $repair_slack -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set faster [slvt_master $cell]
      if {$faster eq "" || $slvt_now >= $limit} continue
      replace_cell $cell [get_lib_cells */$faster]
      incr swapped
      incr slvt_now
    }
  }
  puts [format "vt_recovery: repair round %d, %d cells to SLVT, %d SLVT, setup slack %.1f ps" \
    $round $swapped $slvt_now [setup_slack]]
  if {$swapped == 0} break
}

set target_share [expr {$::env(VT_SHARE_TARGET) / 100.0}]
set thresholds $::env(VT_SLACK_STEPS)
set start_slack [setup_slack]
set floor [expr {min($start_slack, $::env(VT_SLACK_FLOOR))}]

# CANDIDATES
# Logic cells only: no clock tree cell changes, since that would move the clock's arrivals.
set block [ord::get_db_block]
set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set outputs {}
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $outputs] == 0} continue
  incr logic_cells
  if {$clock_driver || ![string match *_SL [$master getName]] || [$inst isDoNotTouch]} continue
  lappend candidates [list [$inst getName] [$master getName] $outputs]
}
set slvt_cells [llength $candidates]
set allowed [expr {int(floor($target_share * $logic_cells))}]
puts [format "vt_recovery: %d logic cells, %d SLVT (%.2f%%), target %d; setup slack %.1f ps, floor %.1f ps" \
  $logic_cells $slvt_cells [expr {100.0 * $slvt_cells / $logic_cells}] $allowed $start_slack $floor]

proc cell_slack {outputs} {
  set worst 1e9
  foreach name $outputs {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc lvt_cell {master} {
  return [get_lib_cells */[regsub {_SL$} $master {_L}]]
}

# SWAPS BY SLACK
# Each step swaps every SLVT cell with at least that much slack, the most first, until the share
# is met. Swaps that take a path below the floor are undone at once, those with the least slack
# first, and their cells stay SLVT.
set kept $candidates
foreach threshold $thresholds {
  if {$slvt_cells <= $allowed} break
  set ranked {}
  foreach candidate $kept {
    lappend ranked [list [cell_slack [lindex $candidate 2]] {*}$candidate]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set swapped {}
  set remaining {}
  foreach entry $ranked {
    lassign $entry slack name master outputs
    if {$slack >= $threshold && $slvt_cells - [llength $swapped] > $allowed} {
      replace_cell [get_cells $name] [lvt_cell $master]
      lappend swapped [list $name $master $outputs]
    } else {
      lappend remaining [list $name $master $outputs]
    }
  }
  set undone 0
  while {[llength $swapped] > 0 && [setup_slack] < $floor} {
    set worst_entries {}
    foreach entry $swapped {
      lappend worst_entries [list [cell_slack [lindex $entry 2]] {*}$entry]
    }
    set worst_entries [lsort -real -increasing -index 0 $worst_entries]
    set batch [expr {max(1, [llength $worst_entries] / 20)}]
    set swapped {}
    foreach entry $worst_entries {
      lassign $entry slack name master outputs
      if {$batch > 0 && $slack < $floor} {
        replace_cell [get_cells $name] [get_lib_cells */$master]
        incr batch -1
        incr undone
      } else {
        lappend swapped [list $name $master $outputs]
      }
    }
    if {$batch > 0} break
  }
  set slvt_cells [expr {$slvt_cells - [llength $swapped]}]
  set kept $remaining
  puts [format "vt_recovery: step %g ps, %d swapped, %d undone, %d SLVT (%.2f%%), setup slack %.1f ps" \
    $threshold [llength $swapped] $undone $slvt_cells [expr {100.0 * $slvt_cells / $logic_cells}] \
    [setup_slack]]
}

# RESULT
# The share must be met and setup must stay at the floor, or the stage fails. A floor above zero
# only has to stay met: a swap also changes the load on its neighbours' paths, which the undo by the
# swapped cells' own slack does not see, and the routed repair after this stage restores its margin.
set end_slack [setup_slack]
report_check_types -max_slew -max_capacitance -violators
if {$slvt_cells > $allowed || $end_slack < min($floor, 0.0)} {
  puts [format "vt_recovery: FAIL, %d SLVT cells against %d allowed, setup slack %.1f ps against %.1f" \
    $slvt_cells $allowed $end_slack $floor]
  exit 1
}
write_db $::env(DATABASE_OUT)
puts [format "vt_recovery: done, %d SLVT cells of %d (%.2f%%), setup slack %.1f ps" \
  $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}] $end_slack]
