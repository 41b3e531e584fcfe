release-1.3: make signoff from a clean checkout
===============================================

Release 1.3 is the layout of commit 291e38f. A clean clone of it, with
``build/`` an empty folder under ``/var/cache``, an empty HOME and
``FLOW_HOME`` pointing at the installed flow, ran ``make signoff
RUN_NAME=release-1.3 SIGNOFF_RUN_FLAGS=--record``. That built the design
from the RTL to the merged GDS, wrote the hand-off views, ran the whole
``signoff run signoff/mta.toml -j 3 --record``, the sustained power run and
every own check with its failing input. It started at 02:40; the flow ended
at 03:03, the hand-off views at 03:14, and the whole sign-off started at about 03:14; at 08:24, when this record was committed, its shift-mode timing audit (started 06:35) had not ended.

Against release 1.2 the RTL, the netlist of synthesis and everything up to
global routing are the same. The repair after global routing keeps the
buffers that are in place (``runs/route-10.rst``), so global routing ends
at 5 gcell edges over instead of 12, and the layout from there on differs.
The bench and the virus vectors are those of record virus-2 and of the
bench's mended draw order, stream driver and shuffle (README, Status). The
same flow run from an earlier checkout of the same layout inputs (commit
4f842ac) gave a routed DEF identical to this one.

Verdict
-------

The first whole sign-off (from 03:14) stopped unfinished: its process was
gone before its shift-mode timing audit had reported. It was started again
at 09:01 on the same build: the clone was checked out at 3653d41, whose
changes after 291e38f are documents, pictures and run records only, and
``make signoff-run SIGNOFF_RUN_FLAGS=--record`` found every stage's inputs
unchanged and rebuilt nothing. At 14:20, when this record was last written,
that run had not ended either: its functional timing audit took from 10:25
to 12:38, and the shift-mode audit that started then was still running.
So there is still no verdict line, no ``report.json`` and no renewed
``runs/signoff.csv`` (the record stays release 1.2's).

Of the checks that had reported in the second run, 21 pass (rebuilt,
design, size, structure, placement, equiv, lvs, crossings, grid, bench,
coverage, rtl, electrical, parasitics, slack 45 of 45, corners, macros,
routing, gatesim 24 of 24, drc and mutants, the same as in the first run),
``lock``, ``frozen`` and ``antenna`` are not applicable, and
``power`` and ``ir`` are open on their ``tool:`` rows: sign-off 1.6d again
refuses the limits' negative ``power.macro_mw`` after its power analysis
has run, gives no power figures and runs no IR analysis. ``clocks``,
``exceptions``, ``constrained``, ``sdc``, ``goals`` and ``record`` had not
reported. The block is not signed off.

``runs/signoff-release-1.3.txt`` has every check line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
     - Source
   * - setup, hold (sign-off, both modes, SS/TT/FF)
     - +10.4 ps, +6.5 (worst in the slack check's reports, not its report figures) ps
     - +11.5 ps, +9.0 ps
     - ``slack`` 45 of 45
   * - setup, hold (flow, extracted)
     - +4.6 ps, +9.0 ps (+9.6 ps hold after the routed repair)
     - +5.2 ps, +9.4 ps
     - ``make final``
   * - synthesized cells, registers
     - 138,590, 30,296 (the same netlist)
     - 138,590, 30,296
     - synthesis report
   * - die, core
     - 252.720 x 181.980 um, 248.400 x 177.660 um
     - the same
     - floorplan
   * - placed cells, cell area
     - 168,616 standard cells in the routed netlist (``make check-vt-final``); cell area not read
     - 169,397, 25,946.8 um2
     - ``placement``
   * - SLVT
     - 12.21% synthesized, 23.79% of 167,692 logic cells routed
     - 12.21%, 24.55%
     - SLVT recovery log, ``make check-vt-final``
   * - global route overflow
     - 5 tracks on 5 gcell edges (3 on 3 after the first route, 7 after
       the repair's first incremental route)
     - 12 tracks on 12 gcell edges
     - global route log
   * - hold buffers
     - 7,289 after the tree, 4,222 after global routing
     - 7,289, 4,155
     - tree and global route logs
   * - router violations
     - 0 (routing and routed repair); sign-off drc 3 of 3
     - 0
     - ``make check-routed``, ``drc``
   * - wire length
     - not read (the sign-off report was not written); global route 1,612,258 um
     - 1,264,282 um
     - sign-off ``routing``
   * - ``clk`` insertion, skew (SS)
     - 378.9 ps, 41.6 ps (``hclk`` 160.3 ps, 3.8 ps)
     - 379.0 ps, 43.2 ps
     - ``make final`` clock report
   * - latency, lost stubs (sign-off bench)
     - 122 cycles (sparse_full and streams), bench 17 of 17
     - 122 cycles, none lost
     - ``bench``, ``goals``
   * - latency with moved last results
     - 123, 127, 128 cycles (passes)
     - 123, 127, 128 cycles
     - ``make latency-moves``
   * - coverage, mutants
     - coverage 3 of 3 items, mutants 27 of 30 and 18 of 20 caught (same five survivors)
     - 99.83% lines, 99.11% branches; 90% and 90%
     - ``coverage``, ``mutants``
   * - standard-cell power, virus and sustained
     - 88.32 mW and 73.34 mW, 1.204 (instance tables; ``make virus-ratio`` not run)
     - 88.33 mW and 73.87 mW, ratio 1.196
     - power instance tables, ``make virus-ratio``
   * - drop estimate at virus power, VDD and VSS
     - 10.3 mV (1.63%), 9.8 mV (1.55%); sustained 9.8 mV, 9.4 mV
     - 10.3 mV (1.64%), 9.8 mV (1.55%)
     - ``make ir-check``

Own checks
----------

The own steps of ``make signoff`` were run as steps in the same build
while the sign-off's last audit ran (``make signoff`` itself had passed
``gds`` and ``handoff``). Passed: power-sustained (``SIGNOFF PARTIAL``,
power and ir open on the ``mta*`` rows), ir-check, ir-check-fails, ir-maps,
ir-maps-fails, check-routed, check-routed-fails, check-final, check-fails,
clock-report-fails, check-vt-final (23.66% SLVT), check-vt-fails,
xcheck-rtl, xcheck-synth, xcheck-fails, scan-shift (16 chains), scan-shift-fails,
equivalence (equivalent), equivalence-fails, latency-moves, handoff-check-fails,
pin-order-check-fails. Failed:

- ``handoff-check``: 20 of 745 figures of the SS model at ``hwdata`` inputs
  differ from the netlist's timing by more than 6 ps, up to 17.50 ps in hold
  and 12.16 ps in setup (``hwdata[23]``); cause in the integration notes
  (Own check of the views). The read-backs gave +4.89/+20.61 ps (func SS),
  +209.78/+9.73 ps (func FF), and positive slack in shift mode.
- ``pin-order-check``: only the header, which named release 1.2's DEF; the
  file is written again from release 1.3's and its pins are unchanged. Run
  again on this build at 3653d41, it passes.

Not run: ``virus-ratio`` and ``virus-ratio-fails``, which need the
sign-off's report.

After the release
-----------------

The commits after 291e38f change documents and run records only: the
integration notes on a timing model written by the open timer, which was
tried on this release's hand-off views and not taken, and one more trial of
``runs/route-10.rst`` (a wider hold margin at the tree), dropped.
