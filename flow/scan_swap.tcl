# SCAN FLOPS
# Each flop takes its scan twin, which keeps D, CLK and QN and adds SE and SI. Synchronizer
# first stages stay plain. A flop with an asynchronous reset has no scan twin in the library:
# it keeps its cell and gets a multiplexer in front of D, built from an AO22 and the inverted
# enable, whose B1 pin is its scan input.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set muxed 0
set kept {}
set inverted_enable {}

proc copy_connections {from to} {
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$to findITerm [[$iterm getMTerm] getName]] connect $net
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFASRHQN)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> kind drive vt]} continue
  if {[string match *sync_stage1* $name]} {
    lappend kept $name
    continue
  }

  if {$kind eq "DFFASRHQN"} {
    if {$inverted_enable eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] scan_enable_inverter]
      set inverted_enable [odb::dbNet_create $block scan_enable_inverted]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $inverted_enable
    }
    set data [$inst findITerm D]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    set muxed_data [odb::dbNet_create $block ${name}_scan_data]
    [$mux findITerm A1] connect [$data getNet]
    [$mux findITerm A2] connect $inverted_enable
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $muxed_data
    $data disconnect
    $data connect $muxed_data
    incr muxed
    continue
  }

  set twin_name [string map {DFFHQN SDFH DFFLQN SDFL} $kind]x${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "Scan swap: no $twin_name for $name" }
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  copy_connections $inst $scan_flop
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

global_connect

puts "Scan swap: $swapped flops swapped, $muxed given a scan multiplexer, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "  kept $name" }
