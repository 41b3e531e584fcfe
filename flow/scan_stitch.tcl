# SCAN CELLS
# A scan flop takes its scan input on SI; a flop behind a scan multiplexer takes it on the
# multiplexer's B1. Both give their state on QN.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
  } elseif {[set mux [$block findInst ${name}_scan_mux]] ne "NULL"} {
    set scan_input [$mux findITerm B1]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $inst $scan_input $x $y]
}

# CLOCK OF EACH CELL
# The clock pin's net is traced back through buffers, inverters, clock gates and the test
# multiplexers to the clock ports that reach it.
proc clock_ports {net} {
  global clock_ports_of
  if {[info exists clock_ports_of($net)]} { return $clock_ports_of($net) }
  set clock_ports_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$driver findITerm CLK]]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      continue
    } else {
      set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
    }
    foreach input $inputs {
      set upstream [$input getNet]
      if {$upstream ne "NULL"} { lappend found {*}[clock_ports $upstream] }
    }
  }
  set clock_ports_of($net) [lsort -unique $found]
  return $clock_ports_of($net)
}

set core_cells {}
set bus_cells {}
foreach cell $cells {
  set clock_net [[[lindex $cell 0] findITerm CLK] getNet]
  if {"hclk" in [clock_ports $clock_net]} {
    lappend bus_cells $cell
  } else {
    lappend core_cells $cell
  }
}

# CHAIN ORDER
# Cells are taken along a serpentine over horizontal bins of the core, so that each chain is
# a compact stretch of it; the core cells are then cut into chains of equal length.
set core_chain_count 15
set core [$block getCoreArea]
set bin_height [expr {([$core yMax] - [$core yMin]) / (2.0 * $core_chain_count)}]
proc serpentine {cells bottom bin_height} {
  set keyed {}
  foreach cell $cells {
    set bin [expr {int(([lindex $cell 3] - $bottom) / $bin_height)}]
    set along [expr {$bin % 2 ? -[lindex $cell 2] : [lindex $cell 2]}]
    lappend keyed [list $bin $along $cell]
  }
  # Sorting is stable: the order along each bin has to come first, and the bins last.
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
set core_cells [serpentine $core_cells [$core yMin] $bin_height]
set bus_cells [serpentine $bus_cells [$core yMin] $bin_height]

set chains {}
set total [llength $core_cells]
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set length [expr {$total / $core_chain_count + ($chain < $total % $core_chain_count)}]
  lappend chains [lrange $core_cells $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains $bus_cells

# STITCHING
# scan_out is tied low in the netlist: its tie cell goes, and the port is driven from the last state net.
proc state_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_state]
    $output connect $net
  }
  return $net
}

set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} { error "Scan stitch: no BUFx4_ASAP7_75t_L" }
file mkdir $::env(RESULTS_DIR)
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} { error "Scan stitch: chain $index is empty" }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach cell $chain {
    [lindex $cell 1] connect $previous
    set previous [state_net [lindex $cell 0]]
    puts $record "$index [[lindex $cell 0] getName]"
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }

  # The last flop's state also feeds logic, so the port gets a buffer of its own beside that flop.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  $buffer setLocation {*}[[lindex $chain end 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  incr index
}
close $record
global_connect

puts "Scan stitch: [llength $core_cells] core cells in $core_chain_count chains, [llength $bus_cells] bus-clock cells in chain $core_chain_count"
