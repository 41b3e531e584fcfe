# SLVT FOR LATE CLOCK GATES
# A clock gate's SLVT cell has a shorter setup time at its enable. The gated clock then reaches the
# registers behind the gate a little earlier, so hold at the fast corner is judged again by the final
# report.
set spef_stem gate_vt
source flow/slow_timing.tcl
source flow/late_vt.tcl
swap_late_endpoints {^(ICGx[0-9]+_ASAP7_75t_)(L|R)$} gate_vt "clock gates"
write_db $::env(DATABASE_OUT)
