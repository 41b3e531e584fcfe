# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE DATAPATHS
# The lanes run from the west edge of the stub banks to the reorder-buffer column, where the
# collector starts. Extra straps on M5 and M7 go over that span.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set lane_west {}
set rob_west {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  if {$cell eq "fakeram7_256x32" && ![string match -nocase *cal* [$inst getName]]} {
    if {$lane_west eq "" || $x < $lane_west} { set lane_west $x }
  } elseif {$cell eq "fakeregfile_64x64"} {
    if {$rob_west eq "" || $x < $rob_west} { set rob_west $x }
  }
}
set collector_width 20.0
set lane_offset [expr {$lane_west - $core_left}]
set lane_span [expr {$rob_west - $collector_width - $lane_west}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$lane_offset + 2.7}] -number_of_straps [expr {int($lane_span / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 \
  -offset [expr {$lane_offset + 6.4}] -number_of_straps [expr {int($lane_span / 10.8)}]

# Straps of 2 um on M8 and M9 repeat every 12 um, so any 16 um bump pad covers a whole
# strap of each net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 get explicit cut pitches: pdngen's defaults break the via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro; the core grid's M5 straps pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
