release-1.2: make signoff from a clean checkout
===============================================

Release 1.2 is the layout of commit b7eaefa. A clean clone of it, with
``build/`` an empty folder under ``/var/cache`` and an empty HOME, ran
``make signoff RUN_NAME=release-1.2 SIGNOFF_RUN_FLAGS=--record``. That
built the design from the RTL to the merged GDS, wrote the hand-off views,
ran the whole ``signoff run signoff/mta.toml -j 3 --record``, the sustained
power run and every own check with its failing input. It started at 18:30;
the whole sign-off started at about 18:47 and ended at 21:52 (its timing
audits took 11,059 s from its start); the steps after it ended at 22:30 (240 min in all).

Against release 1.1 the RTL has the ROB bypass (design review R25) and the
carry-save accumulator (``runs/route-9.rst``), frozen at 3b0a41d
(``runs/rtl-freeze.rst``); synthesis runs at high effort
(``tools/README.rst``). The outline follows the new netlist by the 66% rule,
so the die is 0.054 um wider and 0.54 um taller, and the bump list and pin
order were written again for it. The flow scripts are release 1.1's.

Verdict
-------

The whole sign-off ends ``SIGNOFF OPEN mta (not signed off): 26 passed;
open: power, ir; not applicable: lock, frozen, antenna, levels, faults,
record``. The block is not signed off.

- ``power`` and ``ir`` are open on their ``tool:`` rows: sign-off 1.6d
  again refuses the limits' negative ``power.macro_mw`` after its power
  analysis has run ("power.macro_mw: fakeram7_256x32 must be a macro of the
  layout, with a power above zero"), gives no power figures and runs no IR
  analysis.
- ``record`` ran with ``--record``, so it wrote 17 figures to
  ``runs/signoff.csv`` and compared none; ``signoff/pending`` has no
  record rows, so nothing went stale.
- ``lock`` had nothing to compare in the clean clone, which has no lock
  files beside it.

``runs/signoff-release-1.2.txt`` has every check line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Source
   * - setup, hold (sign-off, both modes, SS/TT/FF)
     - +11.5 ps, +9.0 ps
     - +8.0 ps, +9.0 ps
     - ``slack`` 45 of 45
   * - setup, hold (flow, extracted)
     - +5.2 ps, +9.4 ps
     - +4.4 ps, +9.4 ps
     - ``make final``
   * - synthesized cells, registers
     - 138,590 (sign-off counts 138,562 standard cells), 30,296
     - 140,679, 30,167
     - synthesis report, ``size``
   * - die, core
     - 252.720 x 181.980 um, 248.400 x 177.660 um
     - 252.666 x 181.440 um, 248.346 x 177.120 um
     - ``placement``
   * - placed cells, cell area
     - 169,397, 25,946.8 um2
     - 170,213 routed, 25,730.1 um2
     - ``placement``
   * - SLVT
     - 12.21% synthesized, 24.55% routed
     - 11.19%, 24.88%
     - ``make check-vt``, ``make check-vt-final``
   * - global route overflow
     - 12 tracks on 12 gcell edges (3 on 3 after the first route)
     - 4 tracks on 4 gcell edges
     - global route log
   * - router violations
     - 0 (routing and routed repair); sign-off drc 0
     - 0
     - ``make check-routed``, ``drc``
   * - wire length
     - 1,264,282 um
     - 1,256,230 um
     - sign-off ``routing``
   * - ``clk`` insertion, skew (SS)
     - 379.0 ps, 43.2 ps
     - 380.4 ps, 37.4 ps
     - ``make final`` clock report
   * - latency, lost stubs (sign-off bench)
     - 122 cycles, none lost
     - 122 cycles, none lost
     - ``bench``, ``goals``
   * - latency with moved last results
     - 123, 127, 128 cycles (passes)
     - 124, 129, 130 cycles (fails)
     - ``make latency-moves``
   * - coverage, mutants
     - 99.83% lines, 99.11% branches; 90% and 90%
     - 99.83%, 99.08%; 90% and 90%
     - ``coverage``, ``mutants``
   * - standard-cell power, virus and sustained
     - 88.33 mW and 73.87 mW, ratio 1.196
     - 89.64 mW and 75.20 mW, ratio 1.192
     - power instance tables, ``make virus-ratio``
   * - drop estimate at virus power, VDD and VSS
     - 10.3 mV (1.64%), 9.8 mV (1.55%)
     - 10.8 mV (1.71%), 10.3 mV (1.63%)
     - ``make ir-check``

Own checks
----------

``make signoff`` ended with 27 steps passed and 2 failed::

    signoff: passed: gds handoff signoff-run power-sustained ir-check ir-check-fails check-routed
      check-routed-fails check-final check-fails clock-report-fails check-vt-final check-vt-fails
      xcheck-rtl xcheck-synth xcheck-fails scan-shift scan-shift-fails equivalence equivalence-fails
      virus-ratio-fails ir-maps ir-maps-fails latency-moves handoff-check-fails pin-order-check
      pin-order-check-fails
    signoff: failed: virus-ratio handoff-check
    signoff: 27 passed, 2 failed

Some lines of the passing steps:

- ``power-sustained``: ``SIGNOFF PARTIAL mta-sustained``, power and ir
  open on the ``mta*`` rows; its instance table gives 73.87 mW of
  standard cells.
- ``ir-check``: VDD 10.3 mV, 1.64%; VSS 9.8 mV, 1.55%, against 2.4%.
  ``ir-maps``: virus 10.3 mV and 9.8 mV, sustained 9.9 mV and 9.5 mV.
- ``equivalence``: equivalent (exit 0).
- ``check-vt-final``: 24.55% SLVT of 169,397 standard cells.
- ``latency-moves``: 123, 127 and 128 cycles, ``BENCH PASS``.
- ``pin-order-check``: the pins and the header of ``doc/mta_pin_order.csv``
  match the routed DEF.

What failed or went unchecked
-----------------------------

- ``virus-ratio``: 88.33 mW against 73.87 mW of standard cells, 1.196
  against 1.2, a listed miss (design review R20). The vectors were drawn
  again from the new netlist by the same method.
- ``handoff-check``: 20 of 745 figures of the SS timing model differ from
  the netlist's timing by more than 6 ps, all at ``hwdata`` inputs on
  ``hclk``: the model's hold figures are 14 to 17 ps larger (largest
  ``hwdata[21]``, 77.93 against 60.50 ps) and six setup figures 8 to 12 ps
  larger (``hwdata[4]`` 5.91 against -1.74 ps). On release 1.1 the largest
  differences were 0.36 and 1.42 ps. The cause was not looked into; until it
  is, the top must take the AHB write-data inputs from flat timing, not
  from the model. The sign-off's own port budget checks (``sdc`` 24 of 24,
  ``constrained`` 19 of 19) pass.

Not run in release 1.2: the sign-off's own power and IR analysis
(refused); a seeded redraw of the mutants; the hand-off TT and FF models
against flat timing; a whole sign-off on the commits after b7eaefa, which
change only documents, records and the wording of ``signoff/pending``.
