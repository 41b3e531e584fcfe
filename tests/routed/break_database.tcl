read_db $::env(DATABASE)
set block [ord::get_db_block]

# One routed signal net loses its wire.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  puts "wire removed from [$net getName]"
  odb::dbWire_destroy [$net getWire]
  break
}

# One flop loses its VDD pin.
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm VDD]
  puts "VDD pin of [$inst getName] disconnected"
  $iterm disconnect
  break
}

# The VSS grid loses its terminal.
foreach bterm [[$block findNet VSS] getBTerms] {
  puts "VSS terminal [$bterm getName] removed"
  odb::dbBTerm_destroy $bterm
}

write_db $::env(BROKEN)
