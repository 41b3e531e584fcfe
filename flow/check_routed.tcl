read_db $::env(DATABASE)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# SIGNAL NETS
# A net with two or more pins and no wire is unrouted; pins that touch count as joined.
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts $report "unrouted net [$net getName]" }
  }
}
puts $report "unrouted nets: $unrouted of $signal_nets"
puts $report "design routed: [design_is_routed]"

# SUPPLY PINS
set unconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr unconnected
      if {$unconnected <= 20} { puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts $report "unconnected supply pins: $unconnected of $supply_pins"

# SUPPLY GRID
# Every shape of each rail must join the rest of its grid and reach the rail's terminal.
foreach net_name {VDD VSS} {
  set error_file $::env(REPORT).$net_name
  file delete $error_file
  if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
    puts $report "grid $net_name: not connected ([string trim $message])"
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    puts $report "grid $net_name: not connected (see $error_file)"
  } else {
    puts $report "grid $net_name: connected"
  }
}
close $report
