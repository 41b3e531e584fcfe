release-1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit 05878fb. A clean clone of it, with ``build/`` linked
to an empty cache folder and an empty HOME, ran ``make signoff
RUN_NAME=release-1.1 SIGNOFF_RUN_FLAGS=--record``. That built the design
from the RTL to the merged GDS, wrote the hand-off views, ran the whole
``signoff run signoff/mta.toml -j 3 --record``, the sustained power run and
every own check with its failing input. It started at 03:25 and the whole
sign-off ended at about 06:50 (its timing audits took 11,058 s from its
start); the steps after it ended at 07:29 (244 min in all).

The RTL, synthesis, floorplan, placement and clock tree are release 1.0's:
the placement and tree databases are identical. Routing differs by the
routing reserve from M4 up and the routed repair (``runs/route-8.rst``).

Verdict
-------

The whole sign-off ends ``SIGNOFF FAIL mta (not signed off): 26 passed;
failed: record; open: power, ir; not applicable: lock, frozen, antenna,
levels, faults``. The block is not signed off.

- ``record`` ran with ``--record``, so it wrote 17 figures to
  ``runs/signoff.csv`` and compared none. Its two failing items are the
  pending rows ``mta:record:timed_endpoints`` and
  ``mta:record:excepted_endpoints``, under which nothing failed any more.
  The renewed record (124,542 timed and 188 excepted endpoints, no
  ``power_mw``) and the removal of those rows and of
  ``mta:record:measured`` are in 2ce9b2f. No whole sign-off has run on that
  commit.
- ``power`` and ``ir`` are open on their ``tool:`` rows: sign-off 1.6d
  still refuses the limits' negative ``power.macro_mw`` after its power
  analysis has run, gives no power figures and runs no IR analysis.
- ``lock`` had nothing to compare in the clean clone, which has no lock
  files beside it. ``signoff run signoff/mta.toml --only lock`` in the
  repository's usual place passes, 2 of 2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
     - Source
   * - setup, hold (sign-off, both modes, SS/TT/FF)
     - +8.0 ps, +9.0 ps
     - +7.0 ps, +6.8 ps
     - ``slack`` 45 of 45
   * - setup, hold (flow, extracted)
     - +4.4 ps, +9.4 ps
     - +2.6 ps, +4.5 ps
     - ``make final``
   * - routed standard cells, SLVT
     - 170,213, 24.88%
     - 169,991, 24.92%
     - ``make check-vt-final``
   * - global route overflow
     - 4 tracks on 4 gcell edges
     - 306 tracks on 299 gcell edges
     - global route log
   * - router violations
     - 0 (routing and routed repair)
     - 0
     - ``make check-routed``
   * - wire length
     - 1,256,230 um
     - 1,255,990 um
     - sign-off ``routing``
   * - ``clk`` insertion, skew (SS)
     - 380.4 ps, 37.4 ps
     - 378.9 ps, 35.3 ps
     - ``make final`` clock report
   * - latency, lost stubs (sign-off bench)
     - 122 cycles, none lost
     - 122 cycles, none lost
     - ``bench``, ``goals``
   * - latency with moved last results
     - 124, 129, 130 cycles (fails)
     - not run
     - ``make latency-moves``
   * - coverage, mutants
     - 99.83% lines, 99.08% branches; 90% and 90%
     - the same
     - ``coverage``, ``mutants``
   * - standard-cell power, virus and sustained
     - 89.64 mW and 75.20 mW, ratio 1.192
     - 90.12 mW and 75.62 mW, ratio 1.192
     - power instance tables, ``make virus-ratio``
   * - drop estimate at virus power, VDD and VSS
     - 10.8 mV (1.71%), 10.3 mV (1.63%)
     - 10.8 mV (1.72%), 10.3 mV (1.64%)
     - ``make ir-check``

Own checks
----------

``make signoff`` ended with 25 steps passed and 4 failed::

    signoff: passed: gds handoff power-sustained ir-check ir-check-fails check-routed check-routed-fails
      check-final check-fails clock-report-fails check-vt-final check-vt-fails xcheck-rtl xcheck-synth
      xcheck-fails scan-shift scan-shift-fails equivalence equivalence-fails virus-ratio-fails ir-maps
      ir-maps-fails handoff-check handoff-check-fails pin-order-check-fails
    signoff: failed: signoff-run virus-ratio latency-moves pin-order-check
    signoff: 25 passed, 4 failed

Some lines of the passing steps:

- ``power-sustained``: ``SIGNOFF PARTIAL mta-sustained``, power and ir
  open on the ``mta*`` rows; its instance table gives 75.20 mW of
  standard cells.
- ``ir-check``: VDD 10.8 mV, 1.71%; VSS 10.3 mV, 1.63%, against 2.4%.
  ``ir-maps``: virus 10.8 mV and 10.2 mV, sustained 10.4 mV and 9.9 mV.
- ``equivalence``: equivalent (exit 0) in about 70 s.
- ``check-vt-final``: 24.88% SLVT of 170,213 standard cells.
- ``handoff-check``: the SS model within 0.36 ps of the netlist in setup
  (``hsel``) and 1.42 ps in hold (``scan_in[4]``), against 6 ps.

What failed or went unchecked
-----------------------------

- ``signoff-run``: the whole sign-off's verdict, FAIL on the two stale
  record rows (above).
- ``latency-moves``: 130 cycles against 128, a listed miss (design review
  R25). The run is not part of the sign-off's bench.
- ``virus-ratio``: 1.192 against 1.2, a listed miss (design review R20).
- ``pin-order-check``: the pins are those of ``doc/mta_pin_order.csv``,
  and only its first line, which names the run and the DEF's hash, differed
  (release-1.0 against release-1.1). The file is written again from
  release 1.1's DEF after the run.

Not run in release 1.1: a whole sign-off of 2ce9b2f with the renewed
record; the sign-off's own power and IR analysis (refused); a seeded redraw
of the mutants; the hand-off TT and FF models against flat timing.
