read_db $::env(DATABASE)

# UNITS
# One Liberty file sets the units, so that the resistances below read in kilo-ohms a micron.
read_liberty [lindex $::env(LIB_FILES) 0]

# LAYER RESISTANCE
# The platform's wire values, with M8 and M9 taken at M7's sheet resistance (0.40 ohm a square),
# which is above the extraction rules' value.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# INSTANCE POWER
# Cells take the power of the workload file where it names them; the others, and all cells when
# there is no file, share the standard-cell total by area. Each SRAM takes its fixed power.
set block [ord::get_db_block]
set workload {}
set macro_workload {}
set cell_total 0.0
if {[info exists ::env(POWERS)] && $::env(POWERS) ne ""} {
  set in [open $::env(POWERS)]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    if {[string match fake* $cell]} {
      dict set macro_workload [string map {\\ {}} $name] $total
      continue
    }
    dict set workload [string map {\\ {}} $name] $total
    set cell_total [expr {$cell_total + $total}]
  }
  close $in
} else {
  set cell_total $::env(CELL_WATTS)
}
set macro_watts [dict create {*}$::env(MACRO_MW)]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set density [expr {$cell_total / $cell_area}]

set named 0
set spread 0
set macro_total 0.0
set cell_watts {}
set raw_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {[$master isBlock]} {
    set watts [expr {[dict get $macro_watts [$master getName]] * 1e-3}]
    if {$::env(MACRO_ADDED) == 1 && [dict exists $macro_workload $key]} {
      set watts [expr {$watts + [dict get $macro_workload $key]}]
    }
    set macro_total [expr {$macro_total + $watts}]
    set_pdnsim_inst_power -inst $name -power $watts
    continue
  }
  if {[dict exists $workload $key]} {
    set watts [dict get $workload $key]
    incr named
  } else {
    set watts [expr {$density * [$master getWidth] * [$master getHeight]}]
    incr spread
  }
  dict set cell_watts $name $watts
  set raw_total [expr {$raw_total + $watts}]
}

# Names that the workload and this netlist do not share leave the sum off; scale it back.
set scale [expr {$cell_total / $raw_total}]
dict for {name watts} $cell_watts {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
puts [format "Powers: %d cells from the workload, %d by area, cells %.1f mW, SRAMs %.1f mW" \
  $named $spread [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}]]

# SOURCES
# A square source of 2 um at each feed point of the bump list.
set in [open $::env(SOURCES)]
set text [read $in]
close $in
foreach net_name {VDD VSS} volts {0.63 0.0} {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $text -> points]} {
    error "Drop estimate: no sources for $net_name in $::env(SOURCES)"
  }
  set out [open $::env(OUT)/$net_name.vsrc w]
  foreach point [regexp -all -inline {\[\"M9\", [0-9.]+, [0-9.]+\]} $points] {
    regexp {([0-9.]+), ([0-9.]+)} $point -> x y
    puts $out "$x, $y, 2, $volts"
  }
  close $out
}

# DROP
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(OUT)/$net_name.vsrc \
    -voltage_file $::env(OUT)/$net_name.voltage.csv
}
