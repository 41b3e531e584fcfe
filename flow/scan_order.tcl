# SCAN ORDER BY CLOCK TREE
# The chains are stitched after global placement, before the tree exists, and shift mode clocks
# every flop from scan_clk. A shift path from one flop to the next takes the part of the tree that
# the two do not share as hold time. On release 1.3's routed netlist, the scan paths between flops
# of two clock gates' trees needed 0.54 hold buffers each (8,578 on 15,865 paths), paths within
# one gate's tree 0.076 and paths within one leaf 0.007; nine tenths of the design's 11,871 hold
# buffers fed scan inputs. Here, once the tree stands, each chain keeps its flops, its scan_in and
# its scan_out, and its flops are put in order again: going along the chain as stitched, the next
# flop is the cheapest of the next 64 not yet taken. Its cost is SCAN_ORDER_HORIZONTAL_WEIGHT
# times the horizontal distance plus the vertical one, plus 8 um for a change of clock gate tree or
# 1.2 um for a change of leaf within one. Horizontal tracks are the scarce ones (every gcell edge
# over capacity in release 1.3 is a horizontal one, on M2, M4 or M6): with a weight of 1 the chains'
# horizontal wire went from 16 to 30 mm and the first global route from 3 to 13 edges over; with 8
# they keep their 16 mm of horizontal wire and lose 15 of their 54 mm of vertical wire. Buffers that
# only fed the old scan inputs go. The results of both weights are in runs/route-11.rst: 7,854 and
# 9,151 hold buffers instead of 11,871, but 12 gcell edges over capacity after global routing
# instead of 5.
set block [ord::get_db_block]

proc scan_input {inst} {
  set block [ord::get_db_block]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [$block findInst [$inst getName]_scan_mux]
  if {$mux eq "NULL"} { error "Scan order: [$inst getName] has no scan input" }
  return [$mux findITerm B1]
}

proc state_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "Scan order: [$inst getName] has no state net" }
  return $net
}

# CHAINS AS STITCHED
set chains [dict create]
set record [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $record line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> index name]} { error "Scan order: unparsed line '$line'" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "Scan order: no instance $name" }
  dict lappend chains $index $inst
}
close $record
if {[dict size $chains] == 0} { error "Scan order: no chains in scan_chains.txt" }

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

# A flop's clock gate tree is named by the net above its leaf where the buffers and inverters end:
# a clock gate's or a test multiplexer's output.
proc tree_of {inst} {
  global tree_of_net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[info exists tree_of_net($name)]} { return $tree_of_net($name) }
  set top $net
  while {[set driver [$top getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    set above [[$cell findITerm A] getNet]
    if {$above eq "NULL"} break
    set top $above
  }
  set tree_of_net($name) [$top getName]
  return $tree_of_net($name)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::scan_window 64
set ::horizontal_weight $::env(SCAN_ORDER_HORIZONTAL_WEIGHT)
set ::tree_change_cost [ord::microns_to_dbu 8.0]
set ::leaf_change_cost [ord::microns_to_dbu 1.2]

proc new_order {cells} {
  global scan_window horizontal_weight tree_change_cost leaf_change_cost
  set xs {}
  set ys {}
  set leaves {}
  set trees {}
  foreach inst $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend leaves [leaf_of $inst]
    lappend trees [tree_of $inst]
  }
  set remaining {}
  for {set i 1} {$i < [llength $cells]} {incr i} { lappend remaining $i }
  set current 0
  set order [list 0]
  while {[llength $remaining]} {
    set cx [lindex $xs $current]
    set cy [lindex $ys $current]
    set ctree [lindex $trees $current]
    set cleaf [lindex $leaves $current]
    set best 0
    set best_cost Inf
    set limit [expr {min($scan_window, [llength $remaining])}]
    for {set j 0} {$j < $limit} {incr j} {
      set k [lindex $remaining $j]
      set cost [expr {$horizontal_weight * abs([lindex $xs $k] - $cx) + abs([lindex $ys $k] - $cy)}]
      if {[lindex $trees $k] ne $ctree} {
        set cost [expr {$cost + $tree_change_cost}]
      } elseif {[lindex $leaves $k] ne $cleaf} {
        set cost [expr {$cost + $leaf_change_cost}]
      }
      if {$cost < $best_cost} {
        set best $j
        set best_cost $cost
      }
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $current
  }
  lmap i $order { lindex $cells $i }
}

# Changes of clock gate tree and of leaf along a chain, and its horizontal and vertical wire as
# sums of distances between neighbours.
proc chain_figures {cells} {
  set trees 0
  set leaves 0
  set horizontal 0
  set vertical 0
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set a [lindex $cells [expr {$i - 1}]]
    set b [lindex $cells $i]
    if {[tree_of $a] ne [tree_of $b]} {
      incr trees
    } elseif {[leaf_of $a] ne [leaf_of $b]} {
      incr leaves
    }
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    set horizontal [expr {$horizontal + abs($ax - $bx)}]
    set vertical [expr {$vertical + abs($ay - $by)}]
  }
  list $trees $leaves $horizontal $vertical
}

# RESTITCHING
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} { error "Scan order: no BUFx4_ASAP7_75t_L" }
set old_nets {}
set before {0 0 0 0}
set after {0 0 0 0}
set output [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set cells [dict get $chains $index]
  set head [[scan_input [lindex $cells 0]] getNet]
  if {$head eq "NULL"} { error "Scan order: chain $index has no scan_in net" }
  foreach inst $cells { lappend old_nets [[scan_input $inst] getNet] }
  set ordered [new_order $cells]
  if {[llength $ordered] != [llength $cells]} { error "Scan order: chain $index lost flops" }
  set before [lmap sum $before figure [chain_figures $cells] { expr {$sum + $figure} }]
  set after [lmap sum $after figure [chain_figures $ordered] { expr {$sum + $figure} }]

  set previous $head
  foreach inst $ordered {
    set input [scan_input $inst]
    $input disconnect
    $input connect $previous
    set previous [state_net $inst]
    puts $output "$index [$inst getName]"
  }
  # The repair after placement may have made the buffer that the stitch put before scan_out part
  # of the last flop's fanout tree, so the port gets a new buffer of its own beside the new last
  # flop, and its old net goes if nothing else loads it.
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "Scan order: scan_out\[$index\] is not connected" }
  lappend old_nets [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_tree_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_tree_net_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port disconnect
  $port connect $port_net
  $buffer setLocation {*}[[lindex $ordered end] getLocation]
  $buffer setPlacementStatus PLACED
}
close $output

# Buffers and inverters left without a load are taken out, and so are the buffers that fed them.
set removed 0
set pending [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {$loads || [llength $drivers] != 1} continue
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} continue
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} { lappend pending [$upstream getName] }
}
lassign $before trees_before leaves_before horizontal_before vertical_before
lassign $after trees_after leaves_after horizontal_after vertical_after
puts [format "Scan order: %d chains; changes of clock gate tree %d before, %d after; of leaf within a tree %d before, %d after; horizontal scan wire %.0f um before, %.0f um after; vertical %.0f um before, %.0f um after; %d buffers that fed only scan inputs removed" \
  [dict size $chains] $trees_before $trees_after $leaves_before $leaves_after \
  [ord::dbu_to_microns $horizontal_before] [ord::dbu_to_microns $horizontal_after] \
  [ord::dbu_to_microns $vertical_before] [ord::dbu_to_microns $vertical_after] $removed]
