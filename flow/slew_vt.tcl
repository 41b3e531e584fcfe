# SLVT FOR DRIVERS OF SLOW CONSTANT NETS
# Both modes hold scan_en and test_mode by case analysis, so repair sees no slew on their buffer trees,
# while the sign-off's electrical check times every net. With that case analysis taken off, each net
# whose slew passes SLEW_SHARE percent of its limit at the slow corner gets the SLVT cell of the same
# footprint as its driver. Pins and wires stay; nets into macros keep their drivers, since the SRAM
# inputs need their hold.
set spef_stem slew_vt
source flow/slow_timing.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set report $::env(RESULTS_DIR)/slew_vt.rpt
set share [expr {$::env(SLEW_SHARE) / 100.0}]
set drivers {}
# The standard cells' max_transition at the slow corner, in ps.
set limit 320
set_max_transition [expr {$share * $limit}] [current_design]
report_check_types -max_slew -violators > $report

set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  set into_macro 0
  foreach load [get_pins -of_objects $net] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
    if {[[$inst getMaster] isBlock]} { set into_macro 1 }
  }
  if {$into_macro} continue
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $file

set swapped 0
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
  if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
  replace_cell $cell [get_lib_cells */${stem}SL]
  incr swapped
  puts "slew_vt: $name $master to ${stem}SL"
}
puts [format "slew_vt: %d drivers to SLVT, limit share %.0f%%" $swapped [expr {100 * $share}]]
write_db $::env(DATABASE_OUT)
