# SLVT FOR LATE CAPTURE REGISTERS
# A capture register's SLVT flop has a shorter setup time. The clock arrival stays as it is; hold at
# the fast corner is judged by the final report, and the flop launches its own paths a little
# earlier, which only the registers it feeds see.
set spef_stem register_vt
source flow/slow_timing.tcl
source flow/late_vt.tcl
swap_late_endpoints {^(SDFH.*_ASAP7_75t_)(L|R)$} register_vt "capture registers"
write_db $::env(DATABASE_OUT)
