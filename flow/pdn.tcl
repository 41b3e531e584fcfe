# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 1.0

# M8 and M9 are as dense as the rules allow: straps at the 2 um maximum width, 1 um apart, the
# least spacing of long wires. Each 16 um bump pad then covers two or three straps of its net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 get explicit cut pitches: pdngen's defaults break the via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across each macro, and each SRAM draws several milliamperes.
# Dense M5 straps take them up to the core's M6; a small halo lets the core straps reach the rails
# beside the macro. Over the pin edges M6 is the only free horizontal layer, so these grids add
# none there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The header register files are 6 um wide, too narrow for more than one core strap of each net,
# so they get M6 and M7 of their own up to M8. M6 is the only horizontal layer over them, and
# their read data cross back over them from the west pin edge to the lane datapath, so the M6
# straps stand 4.32 um apart: at 2.16 um they left one or two tracks a gcell there.
define_pdn_grid -name header -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo 0.5
add_pdn_stripe -grid header -layer M5 -width 0.12 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid header -layer M6 -width 0.288 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid header -layer M7 -width 0.544 -pitch 2.7 -offset 0.6
add_pdn_connect -grid header -layers {M4 M5}
add_pdn_connect -grid header -layers {M5 M6}
add_pdn_connect -grid header -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid header -layers {M7 M8} -cut_pitch 0.078
