release-1.4: first layout of the RTL frozen at b7b30f4
======================================================

Release 1.4 is the layout of commit acf3222: the layout of 8b31949 with
the slew ECO described below. A clean clone of 8b31949, with
``build/`` an empty folder under ``/var/cache``, an empty HOME and
``FLOW_HOME`` pointing at the installed flow, ran ``make signoff
RUN_NAME=release-1.4 SIGNOFF_RUN_FLAGS=--record``. That built the design
from the RTL to the merged GDS (23:26 to 23:42), wrote the hand-off views
and started the whole ``signoff run signoff/mta.toml -j 3 --record`` at
about 23:47, then the sustained power run and every own check with its
failing input.

The RTL is the freeze at b7b30f4 (``runs/rtl-freeze.rst``): the lanes'
drain deadline and the crossing-to-crossing slot opening, and the input
unit's and ROB's neighbour rule. Synthesis gives 143,883 cells, so the 66%
rule gives a core of 250.992 x 179.280 um; the floorplan, macro placement,
grid and flow settings are otherwise those of release 1.3.

Cause and fix of the last setup miss
------------------------------------

The first layout of the new RTL (the same flow in the working build) ended
the routed repair at -1.1 ps on three
registers of lane 4's fit solver, ``time_numerator[46]``, ``[47]`` and
``[50]``, behind the carry chain of the ``time`` product, whose cells were
SLVT already. The repair's third round gained too little and was undone,
and a run that let every gain count gave the same. The three endpoints are
``SDFHx3_ASAP7_75t_R`` flops; the SLVT flop of the same footprint has a
shorter setup time. The new step ``flow/register_vt.tcl``, scripted in the
ECO stage after the routed repair, swaps each endpoint still short of
``ROUTED_SETUP_MARGIN`` (4 ps) to its SLVT twin; pins, wires and the clock
arrival stay. It swapped the three and the final report reads +3.2 ps::

    register_vt: 3 capture registers to SLVT, setup slack 3.2 ps
    PASS worst setup slack 3.2 ps, both modes and corners
    PASS worst hold slack 8.8 ps, both modes and corners

The clean clone gave the same synthesized netlist (md5 c269071b) and the
same routed DEF (md5 62f8c6af) as that build, and so did a rebuild from
synthesis on 1d437f8 and be9059c, whose RTL changes are comments only.

Verdict
-------

The whole sign-off on 8b31949 had not ended when this record was last
written (03:40): its functional timing audit took 00:39 to 02:31, and
the shift-mode audit that started then was still running, so ``clocks``,
``exceptions``, ``constrained``, ``sdc``, ``goals`` and ``record`` had not
reported, and there is no verdict line, no ``report.json`` and no renewed
``runs/signoff.csv`` (the record stays release 1.2's). Of the checks that
had reported, 20 pass (rebuilt, size, placement, design, structure, grid,
crossings, equiv, lvs, rtl, macros, coverage, bench 17 of 17, parasitics,
slack 45 of 45, corners, gatesim 24 of 24, routing, drc and mutants),
``lock``, ``frozen`` and ``antenna`` are not applicable, ``power`` and
``ir`` are open on their ``tool:`` rows (sign-off 1.6d again refuses the
limits' negative ``power.macro_mw``), and ``electrical`` fails::

    FAIL  electrical   11 of 13 items passed, 3327 s
            fail slew/func/SS: 10 pins over; worst rebuffer2509/A 0.3298 ns (at most 0.32), rebuffer2516/A 0.3298 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer2509/A 0.3298 ns (at most 0.32), rebuffer2516/A 0.3298 ns (at most 0.32)

The ten pins are the loads of one net: ``rebuffer2522`` (INVx1_ASAP7_75t_R)
drives nine inverters of the inverted ``scan_en`` tree. Both modes hold
``scan_en`` and ``test_mode`` by case analysis, so the flow's repair reads
no slew on that tree (0 ps at the driver's output), while the sign-off's
electrical check times every net. With the case analysis taken off, the
flow's timer reads 340 ps there. ``flow/slew_vt.tcl``, a new step of the
ECO stage (acf3222), times the routed database that way and gives the
driver of each net over 95% of the limit the SLVT cell of its footprint,
leaving nets into macros alone. It swapped ``rebuffer2522`` (its loads then
read 246 ps) and ``rebuffer29919`` (305 ps, under the limit); pins and
wires stay. On that layout ``signoff run signoff/mta.toml --only
electrical,slack,parasitics,corners -j 2`` gives::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed

with setup +8.4 ps (func, SS) and hold +8.6 ps (FF) as the worst figures.
The other checks were not run again on acf3222; the two swaps change no
pin, wire or function, and CI on 4f7209d (the same layout, DEF md5
5f7fb3ef) passes equivalence of the routed netlist with the RTL, the
sign-off's placement check, the scan shift and the other own checks. The
block is not signed off.

``runs/signoff-release-1.4.txt`` has every check line reported.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
     - Source
   * - setup, hold (flow, extracted, both modes and corners)
     - +3.2 ps, +8.8 ps
     - +4.6 ps, +9.0 ps
     - ``make final``
   * - synthesized cells, registers
     - 143,883, 30,453
     - 138,590, 30,296
     - synthesis report
   * - die, core
     - 255.312 x 183.600 um, 250.992 x 179.280 um
     - 252.720 x 181.980 um, 248.400 x 177.660 um
     - floorplan
   * - routed standard cells, SLVT
     - 179,115, 24.89% (8.80% synthesized)
     - 168,616, 23.66% (12.21%)
     - ``make check-vt-final``
   * - global route overflow
     - 8 tracks on 8 gcell edges after the repairs (3 on 3 after the
       first route), every edge with free tracks
     - 5 on 5 (3 on 3)
     - global route log
   * - hold buffers
     - 7,202 after the tree, 6,412 in the repair after global routing,
       181 in the routed repair
     - 7,289 after the tree, 4,222 after global routing
     - tree, global route and routed repair logs
   * - router violations
     - 0 (routing and routed repair)
     - 0
     - ``make check-routed``
   * - wire length
     - 1,313,667 um (routed repair)
     - not read
     - routed repair log
   * - ``clk`` insertion, skew (SS)
     - 388.0 ps, 60.9 ps (``hclk`` 225.3 ps, 1.5 ps)
     - 378.9 ps, 41.6 ps (``hclk`` 160.3 ps, 3.8 ps)
     - ``make final`` clock report
   * - latency (bench)
     - 122 cycles in sparse_full (69 + 5 + 27 + 18 + 3), 88 in
       sustained, 126 in ``queue_drops``; 123, 127 and 128 in
       ``moves_latency``
     - 122, 88; 123, 127, 128
     - bench, ``make latency-steps``, ``make latency-moves``
   * - directed runs (6 and 3 lanes)
     - 8 of 8 pass; on the RTL of 3b0a41d each of the four fails at both
       sizes
     - not built
     - ``make bench-directed``

The ``clk`` skew at SS rose from 41.6 to 60.9 ps with the larger die; the
flow's timing includes it, and hold is met with 8.8 ps.

Own checks
----------

Run on the build of acf3222 in the working tree (the same layout as CI's):
``make handoff handoff-check pin-order-check`` passes (373 setup and 372
hold figures of the SS model within 1.51 ps of the netlist's timing, where
release 1.3 missed on 20 ``hwdata`` figures by up to 17.5 ps; read-backs of
the hand-off constraints +3.25/+19.54 ps func SS, +191.92/+8.76 ps func FF,
and positive in shift mode); ``make ir-check`` with the instance powers of
the whole sign-off's virus run passes (10.9 mV, 1.72% on VDD, 9.3 mV,
1.47% on VSS, against 2.4%); ``make ir-maps`` (sustained 10.3 and 8.9 mV);
``make power-sustained`` (``SIGNOFF PARTIAL``, power and ir open on their
``tool:`` rows). The instance tables give 90.36 mW of standard cells for
the virus (on 8b31949) and 74.88 mW for the sustained run, 1.207; ``make
virus-ratio`` needs the whole run's ``report.json`` and was not run.

CI (``.ci/run`` on a clean clone of 4f7209d, empty HOME, at a lower priority
beside the sign-off) passed 14 of 14 steps in 1,364 s: the test command,
the directed runs and latency steps, the flow with its routed design check,
the floorplan and routed checks' failing inputs, the sign-off's placement
check, equivalence and its failing input, the own checks of the netlists,
``moves_latency`` and the early sign-off.

The own steps of ``make signoff`` in the clean clone wait behind its whole
sign-off and had not run when this record was written.
