release-1.6: first layout of the RTL frozen at 2ec5f2d
======================================================

Release 1.6 is the layout of commit 2ec5f2d with the bump list and pin
order of its outline committed after it (c2368c1) and the slew ECO step of
5620b58. The RTL is the freeze
at 2ec5f2d (``runs/rtl-freeze.rst``): the stub queue's head writes in
every cycle in which the reader leaves the bank port idle, and its drain
deadline compares the live entries with the cycles left, without a cycle
of margin. Synthesis gives 151,788 cells, so the 66% rule gives a core of
255.096 x 182.250 um and a die of 259.416 x 186.570 um; the floorplan,
macro placement, grid and flow settings are those of release 1.5.

Layouts on the way
------------------

A working build of 5bcd312, whose deadline still added a cycle while the
head rested on an emptied entry, ran to GDS before 2ec5f2d was written.
The two RTL versions behave the same, and synthesis gave them different
netlists.

.. list-table::
   :header-rows: 1

   * - Layout
     - After placement repair
     - After global route repair
     - End
   * - release 1.5 (6265bd2), for comparison
     - -39.9 ps
     - +0.6 ps
     - +4.4 ps setup, +9.5 ps hold
   * - 5bcd312, working build
     - -23.7 ps
     - +2.4 ps
     - +5.4 ps setup, +9.6 ps hold
   * - 2ec5f2d (this release)
     - -47.4 ps
     - -6.8 ps, 2 endpoints
     - +3.7 ps setup, +9.3 ps hold

On 2ec5f2d the repair after global routing left two endpoints of the
reader's ``done_pulse`` at -6.8 ps, and the SLVT recovery of the ECO stage
ended at -6.5 ps. The routed repair then resized 73 cells and swapped pins
on 32, which brought setup to +3.4 ps, and +3.7 ps after extraction. The
worst paths after global routing are the lanes' solver and accumulator, as
in release 1.5, and none runs through the stub queue's deadline::

    vt_recovery: done, 46176 SLVT cells of 184707 (25.00%), setup slack -6.5 ps
    Routed: setup slack -6.538, total -15.809, hold slack 6.584
    worst slack max 3.7
    worst slack min 9.3

Layout figures
--------------

.. list-table:: Build of c2368c1 (clean clone) and its slew ECO
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - synthesized cells
     - 153,973
     - 151,788
   * - standard cells in the routed netlist
     - 187,761
     - 185,641
   * - SLVT share of them (``make check-vt-final``)
     - 24.87%
     - 24.86%
   * - setup, flow's final report
     - +4.4 ps
     - +3.7 ps
   * - hold, flow's final report
     - +9.5 ps
     - +9.3 ps
   * - global route overflow after the repairs
     - 8 tracks on 8 edges
     - 8 tracks on 8 edges
   * - router violations
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 385.4 ps, 47.5 ps
     - 380.5 ps, 43.8 ps
   * - routed DEF, md5
     - 570bff18
     - 1f29074f (059560ba before the slew ECO)

Slew ECO
--------

The first whole sign-off of c2368c1 (clean clone, ``make signoff
RUN_NAME=release-1.6 SIGNOFF_RUN_FLAGS=--record`` from 15:42) failed its
electrical check::

    FAIL  electrical   11 of 13 items passed, 3314 s
        fail slew/func/SS: 20 pins over; worst g_lane[0].u_lane.g_queue[1].u_stub_queue.entry[584]$_DFF_P_/SE 0.3382 ns (at most 0.32)
        fail slew/shift/SS: 20 pins over; worst ... 0.3382 ns (at most 0.32)

The 20 pins are scan enable inputs of lane 0's second stub queue. Both
modes hold ``scan_en`` by case analysis, so the flow's repair sees no slew
on its tree, while the sign-off times every net. ``flow/slew_vt.tcl``,
which left the ECO stage at 8cc8378 because it found nothing on release
1.5, runs again after the routed repair (5620b58) and gives three inverters
of that tree the SLVT cell of their footprint::

    slew_vt: rebuffer1859 INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
    slew_vt: rebuffer35513 INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
    slew_vt: rebuffer35568 INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
    slew_vt: 3 drivers to SLVT, limit share 95%

The ECO stage and the stages after it ran again on a copy of the clean
clone's build; setup stays +3.7 ps and hold +9.3 ps, the routed DEF's md5
goes from 059560ba to 1f29074f, and the sign-off's max slew report at SS
reads 0.279 ns at worst. By the time the first run was stopped, 20 checks
had passed on c2368c1, among them bench, equiv, lvs, slack 45 of 45,
corners, power, ir, routing and gatesim, and ``electrical`` had failed.

Whole sign-off
--------------

The clone, pulled to 5620b58 and with the ECO'd build, ran ``make signoff
RUN_NAME=release-1.6 SIGNOFF_RUN_FLAGS=--record`` from 17:20, with no stage
to redo; the whole ``signoff run signoff/mta.toml -j 3 --record`` started
at about 17:21.

By 19:31 every check that had reported passes (``runs/signoff-release-1.6.txt``),
25 of them, among them bench 17 of 17, electrical 13 of 13, slack 45 of 45
(worst setup +7.9 ps in the functional mode at SS, worst hold +7.8 ps in
the shift mode at FF), power, ir, gatesim, drc and mutants; ``lock``,
``frozen`` and ``antenna`` are not applicable. The two single-thread timing
audits (``clocks``, ``exceptions``, ``constrained``, ``sdc``, then
``goals`` and ``record``) were still running; the functional audit started
at 18:13.

Checks run ahead of the clone's own steps, on its build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make power-sustained`` (``--out`` of its own)
     - pass, 112.45 mW, 77.19 mW of standard cells, drop 9.16 mV and 8.83 mV
   * - virus ratio, whole sign-off's virus against it
     - 92.74 mW against 77.19 mW, 1.201, pass
   * - ``make ir-maps``
     - virus 9.7 mV and 9.6 mV, sustained 8.9 mV and 8.6 mV in the estimate
   * - ``make handoff-check``
     - fails on the hold of ``haddr[13]`` and ``haddr[14]`` (14.24 ps against 6 ps), listed in ``signoff/pending``

CI (``.ci/run`` on a clean clone of 01793f8, empty HOME) passed 16 of 16
steps in 1,649 s and rebuilt the same routed DEF (md5 1f29074f).

Not run: the own steps of ``make signoff`` after the sign-off, which wait
for it in the clone.
