release-1.7: first layout of the RTL frozen at c76cab0
======================================================

Release 1.7 is the layout of commit c76cab0 with the clock-gate ECO step
of 5afcad0 and the bump list and pin order of its outline (5bae4e3). The
RTL is the freeze at c76cab0 (``runs/rtl-freeze.rst``): the intake takes
repeated stubs as queue entries that are never live, writes its station
set a cycle late, and the reader forms its done test ahead of the finish.
Synthesis gives 152,343 cells, so the 66% rule gives a core of
255.744 x 182.520 um and a die of 260.064 x 186.840 um; the floorplan,
macro placement, grid and flow settings are those of release 1.6.

Layouts on the way
------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Global route
     - After the routed repair
     - End
   * - release 1.6 (5620b58), for comparison
     - -47.4 ps
     - -6.8 ps
     - +3.4 ps
     - +3.7 ps setup, +9.3 ps hold
   * - f0df0cf, first cut of the mend
     - -32.6 ps
     - -20.8 ps
     - -6.0 ps, lane 0 ``done_pulse``
     - stopped at check-routed
   * - c76cab0, ECO stage before 5afcad0
     - -14.2 ps
     - -11.9 ps
     - -0.9 ps, one entry clock gate
     - stopped at check-routed
   * - c76cab0 with the clock-gate step (this release)
     - -14.2 ps
     - -11.9 ps
     - -0.9 ps, then +1.1 ps after the gates
     - +1.1 ps setup, +8.9 ps hold

On f0df0cf the one failing endpoint was lane 0's ``done_pulse``, from the
open slot through the direct feed's match, the issue logic and the finish
into the done test; lane 4's ``done_pulse`` followed at +2.8 ps. c76cab0
forms the done test for a finish and for none, so that the finish and the
first-issue signal only pick among tests formed ahead of them, and writes
the intake's station set from registers, which the review of the mend had
found on the clock-gate enable paths (design review R32).

On c76cab0 the ECO stage's SLVT recovery ended at -6.6 ps and the routed
repair at -0.9 ps, on lane 1's path from the other queue's live bits
through the space and take signals to an entry clock gate, whose RVT cell
has 66.7 ps of setup time. ``flow/gate_vt.tcl`` (5afcad0) gives the gates
within the routed setup margin of 4 ps the SLVT cell of their footprint::

    vt_recovery: done, 42797 SLVT cells of 183442 (23.33%), setup slack -6.6 ps
    [INFO RCX-0911] Round 2 kept: setup slack -0.947, total -0.947, hold slack 9.380
    gate_vt: 5 clock gates to SLVT, setup slack 1.1 ps
    slew_vt: 0 drivers to SLVT, limit share 95%
    worst slack max 1.1
    worst slack min 8.9

Layout figures
--------------

.. list-table:: Build of 5bae4e3
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - synthesized cells
     - 151,788
     - 152,343
   * - standard cells in the routed netlist
     - 185,641
     - 184,473
   * - SLVT share of them (``make check-vt-final``)
     - 24.86%
     - 23.19%
   * - setup, flow's final report
     - +3.7 ps
     - +1.1 ps
   * - hold, flow's final report
     - +9.3 ps
     - +8.9 ps
   * - global route overflow after the repairs
     - 8 tracks on 8 edges
     - 6 tracks on 6 edges
   * - router violations
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 380.5 ps, 43.8 ps
     - 380.7 ps, 70.7 ps
   * - routed DEF, md5
     - 1f29074f
     - 33b2c596

The clock skew at SS grows from 43.8 to 70.7 ps, over a tree of depth 2 to
9 against 2 to 8; the worst paths after the gates are the solver's and the
intake's (the worst, +1.1 ps, from lane 1's queue live bits into an entry
register of the other queue), and the cause of the deeper branch was not
traced.

Whole sign-off
--------------

A clean clone of 5bae4e3, with a copy of the build in which the flow had
reached GDS, runs ``make signoff RUN_NAME=release-1.7
SIGNOFF_RUN_FLAGS=--record`` from 22:39; no stage was redone. The hand-off
views come first, and ``signoff run signoff/mta.toml -j 3 --record``
started at about 22:44.

The run ended at 03:29 in SIGNOFF FAIL (``runs/signoff-release-1.7.txt``).
24 checks pass, among them electrical 13 of 13, slack 45 of 45, corners,
bench 17 of 17, power, ir, gatesim 24 of 24, drc, lvs, equiv, mutants and
goals; ``lock``, ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` are not applicable (``record`` wrote 14 figures to
``runs/signoff.csv``). ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` ended in an error::

    ERROR sdc          0 of 1 items passed, 17282 s
        error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    SIGNOFF FAIL mta (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The audit of the functional mode at SS ran from 23:30 to 01:30 and was
stopped at the 120 minutes that ``patience = 2`` allows it; the shift-mode
audit then ran until 03:29. The sign-off's own timing reports give a
worst setup slack of +9.6 ps in the functional mode at SS and a worst hold
slack of +8.5 ps at FF. Not tried: a larger patience, or the audit on its
own with ``--only clocks,sdc,constrained,exceptions`` beside other work.
The four checks stand in ``signoff/pending`` under one row of its own.

Checks run ahead of the clone's own steps, on the same routed design in
the working build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make power-sustained`` (``--out`` of its own)
     - pass, 115.65 mW, 80.38 mW of standard cells, drop 9.67 mV and 8.82 mV
   * - ``make virus-ratio`` on the whole sign-off's report
     - 97.04 mW against 80.38 mW of standard cells (132.81 mW in all),
       1.207, pass
   * - ``make ir-maps``
     - virus 10.1 mV and 9.1 mV, sustained 9.5 mV and 8.7 mV in the estimate
   * - ``make handoff-check`` and its failing inputs
     - pass; largest hold difference 5.34 ps at ``hready`` against 6 ps
   * - ``make pin-order-check``, ``make equivalence-fails``
     - pass

CI (``.ci/run`` on a clean clone of 8e14625, empty HOME) passed 16 of 16
steps in 1,567 s and rebuilt the same routed DEF (md5 33b2c596).
