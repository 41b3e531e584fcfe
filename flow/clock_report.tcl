# DESIGN AT ONE CORNER
# Each corner is timed in a session of its own, as at sign-off: with both loaded, a clock's
# latency mixes them.
set corner $::env(CLOCK_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# TREE DEPTH
# Buffers and inverters between a register and the first cell above it that is neither: the test
# multiplexer or a clock gate. A clock whose registers have none has no tree.
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return $depth
}

# INSERTION DELAY AND SKEW
# A pin's insertion delay is midway between its early and late arrival of the rising edge; skew
# is the spread of these over the registers. SRAM clock pins are given apart.
set block [ord::get_db_block]
set lines [list [format "%-6s %-6s %9s %11s %9s %9s %9s %9s %6s %17s" \
  clock corner registers tree_depth mean_ps min_ps max_ps skew_ps srams sram_ps]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set delays {}
  set sram_delays {}
  set depths {}
  foreach pin [all_registers -clock $clock -rise_clock $name -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "Clock report: no arrival of $name at [get_full_name $pin]"
    }
    set delay [expr {($early + $late) / 2}]
    if {[$master isBlock]} {
      lappend sram_delays $delay
    } else {
      lappend delays $delay
      lappend depths [tree_depth [$inst findITerm [get_property $pin name]]]
    }
  }
  if {![llength $delays]} { error "Clock report: $name reaches no register" }
  set depths [lsort -integer $depths]
  if {[lindex $depths end] == 0} { error "Clock report: $name has no tree, no buffer drives any of its registers" }

  set delays [lsort -real $delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set sram_range -
  if {[llength $sram_delays]} {
    set sram_delays [lsort -real $sram_delays]
    set sram_range [format "%.1f..%.1f" [lindex $sram_delays 0] [lindex $sram_delays end]]
  }
  lappend lines [format "%-6s %-6s %9d %11s %9.1f %9.1f %9.1f %9.1f %6d %17s" \
    $name $corner [llength $delays] "[lindex $depths 0]..[lindex $depths end]" $mean \
    [lindex $delays 0] [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}] \
    [llength $sram_delays] $sram_range]
}
set out [open $::env(CLOCK_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
