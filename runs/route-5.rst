route-5: SLVT recovery and buffered scan outputs
================================================

Route-4 rebuilt from a clean build folder gave the same figures as before,
and three own checks and one sign-off item then failed on it:

- The routed netlist held 28.16% SLVT cells against at most 28%. Repair
  had swapped cells to SLVT on paths that later had time to spare.
- The whole sign-off on route-4 with the recovery stage below (route-4e,
  commit 1ab338d) passed 26 checks and found ``scan_out[12]`` driven
  straight from the last flop of chain 12, whose state also feeds logic (``electrical``,
  ``port_buffers``). The scan stitch joins each ``scan_out`` to the last
  state net after the ports were buffered, and only the ports that repair
  later buffered for slew had a buffer.

Two changes went into the flow:

- A scripted stage on the routed database (``make eco``,
  ``flow/vt_recovery.tcl``) swaps SLVT cells with the most setup slack back
  to LVT, which has the same footprint, until at most 25% are SLVT. It
  never takes setup below 5 ps or the slack it started from. On route-4 it
  swapped 4,535 cells with 70 ps or more of slack, and setup stayed at
  +6.2 ps.
- The scan stitch puts a buffer between each chain's last state net and its
  ``scan_out`` port, beside the last flop.

The buffers moved the placement. Route-5 came out of routing with 24.79%
SLVT cells, under the stage's target, so the recovery stage swapped none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other figures
   * - place
     - +17.0 ps, TNS 0
     - +0.4 ps, before hold repair
     - core 232.848 x 166.320 um, 66.01% at the start
   * - cts
     - +8.7 ps
     - +10.0 ps
     - ``clk`` 314.4 ps insertion, 28.6 ps skew (slow)
   * - global route
     - +9.3 ps
     - +10.1 ps
     - 1,186,741 um of wire, 16 gcell edges over the adjusted capacity by
       one track (17 tracks), at the ROB SRAMs' pin edge
   * - detailed route
     -
     -
     - 0 violations
   * - SLVT recovery
     - +10.8 ps
     -
     - 34,334 SLVT cells of 138,473 (24.79%), none swapped
   * - final (extracted)
     - +10.8 ps, TNS 0
     - +9.6 ps
     - 139,056 cells and 28 macros, SLVT 24.69% (``make check-vt-final``)

The whole sign-off on route-5 (``runs/signoff-route-5.txt``, figures in
``runs/signoff.csv``) passed 26 checks. ``electrical`` failed only on its
stale pending row for ``port_buffers``, which now passes and whose row was
removed. ``ir`` failed at 4.11% on VDD and 3.46% on VSS, with 179 mW of
SRAM power where the specification takes 31.2 mW; its items are listed in
``signoff/pending``. ``goals`` is open on the listed latency of 136 cycles.
Sign-off slack was +16.6 ps setup and +9.5 ps hold over both modes and all
corners.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Standard cells
     - Drop, VDD / VSS
   * - virus (whole sign-off)
     - 279.1 mW
     - 99.85 mW
     - 25.9 / 21.8 mV
   * - sustained (``make power-sustained``)
     - 263.4 mW
     - 84.56 mW
     - 25.0 / 21.0 mV

The virus draws 1.181 times the sustained run's standard-cell power, short
of 1.2 (``make virus-ratio``). The drop estimate with the specification's
SRAM powers and the virus run's cell powers reads 12.0 mV (1.91%) on VDD
and 11.6 mV (1.84%) on VSS; with the sign-off's SRAM powers it reads 24.0
mV on VDD, against the sign-off's 25.9 mV.

With the updated pending list, the two checks were run again alone on the
same layout; the whole sign-off was not repeated::

    PASS  electrical   13 of 13 items passed, 1692 s
    PASS  power        4 of 4 items passed, 1262 s
    OPEN  ir           0 of 2 items passed, 1554 s
