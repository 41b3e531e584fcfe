# SETTINGS FROM MAKE
set platform   $env(PLATFORM_DIR)
set top        $env(DESIGN_TOP)
set file_list  $env(SYNTH_FILE_LIST)
set sdc        $env(SYNTH_SDC)
set netlist    $env(SYNTH_NETLIST)
set reports    $env(SYNTH_REPORTS)
set parameters $env(SYNTH_PARAMETERS)

set_thread_count 6

# LIBRARIES
# The first library sets the time unit (ps), so the macros, which are in ns, come last.
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# CELLS
# Flops without a scan twin stay unused, so that every flop can become a scan flop after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
# Each constant output gets its own tie cell, which the scan stitch replaces on scan_out.
set_tie_cells -per_port

# SOURCES
set sources {}
set stream [open $file_list]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $stream

set read_options {}
foreach {name value} $parameters { lappend read_options -parameter $name=$value }
read_rtl -top $top {*}$read_options {*}$sources

# REGISTERS
# Registers stay one for one with the source, so that the sign-off's register match and the
# scan swap find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# High effort also builds at medium and keeps the better by the estimate; with -unknowns keep, as at
# medium, each step keeps what the text knows of unknown values, without the proof from power-up
# that high effort would otherwise add. With the ROB bypass in, it cut the estimated miss from 312 to
# 163 ps before the accumulator change, and to 83 ps after it.
synthesize -effort high -unknowns keep -stages $reports/stages -words $reports/words.v

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
