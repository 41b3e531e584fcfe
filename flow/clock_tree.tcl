# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M7 and mostly on M5. The platform's clock estimate assumes 51 ohm/um,
# while M5 has 19, which would make the tree builder buffer far more often than it needs to.
set_wire_rc -clock -layer M5

# CLOCK NETWORK
# From each clock port down through the test multiplexers, the clock gates and any buffer to the
# register clock pins. Macro clock pins on the way are collected apart.
set block [ord::get_db_block]

proc clock_network {net} {
  if {[dict exists $::network_nets [$net getName]]} return
  dict set ::network_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ::network_macro_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
      clock_network [[$inst findITerm GCLK] getNet]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      lappend ::network_registers $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { clock_network [$output getNet] }
      }
    }
  }
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# TEST MULTIPLEXERS
# The placer leaves each clock multiplexer between its clock port and the scan_clk port. It goes
# to the centre of the registers that it clocks, directly or through a gate, so that the tree
# starts in the middle of its sinks; the tree builder buffers the port's wire up to it.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set ::network_nets {}
    set ::network_registers {}
    set ::network_macro_pins {}
    clock_network [[$block findBTerm $port] getNet]

    set multiplexers {}
    foreach iterm [$scan_clock_net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[dict exists $::network_nets [[$input getNet] getName]]} {
          lappend multiplexers $inst
        }
      }
    }
    if {[llength $multiplexers] != 1 || ![llength $::network_registers]} {
      error "Clock tree: $port reaches [llength $multiplexers] multiplexers with scan_clk and [llength $::network_registers] registers"
    }
    set multiplexer [lindex $multiplexers 0]
    lassign [centre_of $::network_registers] x y
    $multiplexer setLocation $x $y
    $multiplexer setPlacementStatus PLACED
    # The tree builder would otherwise copy the multiplexer for each branch.
    set_dont_touch [get_cells [$multiplexer getName]]

    # The select inverter goes along, or its wire to the multiplexer spans half the die, with a slew
    # that no repair mends, since both modes hold test_mode constant.
    foreach input [$multiplexer getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {![string match INV* [[$driver getMaster] getName]]} continue
        $driver setLocation [expr {$x + [[$multiplexer getMaster] getWidth]}] $y
        $driver setPlacementStatus PLACED
        puts "Clock tree: [$driver getName] moved beside [$multiplexer getName]"
      }
    }
    puts [format "Clock tree: %s through %s to %d registers and %d macro pins, multiplexer moved to %.1f %.1f" \
      $port [$multiplexer getName] [llength $::network_registers] [llength $::network_macro_pins] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # SRAM CLOCK PINS
    # The tree builder gives macros a tree of their own, clocked well before the registers around
    # them. Their clock pins leave the network here and join the register tree after it is built.
    foreach iterm $::network_macro_pins {
      set net [$iterm getNet]
      lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the network"

# SCAN CLOCK PORT
# The flow's port buffers pass scan_clk by, since the functional constraints hold it at 0, so the
# port would drive the two multiplexers directly. It gets a buffer of its own at the port.
set scan_clock_pin [lindex [[$block findBTerm scan_clk] getBPins] 0]
set scan_clock_box [$scan_clock_pin getBBox]
insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets [$scan_clock_net getName]] \
  -location [list [ord::dbu_to_microns [expr {([$scan_clock_box xMin] + [$scan_clock_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[$scan_clock_box yMin] - [ord::microns_to_dbu 2.0]}]]] \
  -buffer_name scan_clock_buffer -net_name scan_clock

# LEGAL PLACES
detailed_placement
