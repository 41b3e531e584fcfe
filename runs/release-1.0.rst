release-1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 79d34d8. A clean clone of it, with ``build/`` linked
to an empty cache folder and an empty HOME, ran ``make signoff
RUN_NAME=release-1.0``. That built the design from the RTL to the merged
GDS, wrote the hand-off views, ran the whole ``signoff run
signoff/mta.toml -j 3``, the sustained power run and every own check with
its failing input. It started at 21:10 and ended at 01:04 (233 min). The whole sign-off took 177 min of that, 105 min of it in the timing audits of the shift and functional modes, which the ``sdc``, ``constrained`` and ``exceptions`` checks wait for.

Verdict
-------

The whole sign-off ends ``SIGNOFF FAIL mta (not signed off): 27 passed;
failed: record; open: power, ir``. The block is not signed off.

- ``record`` compares the run's main figures with ``runs/signoff.csv``,
  which still held route-5's: 140,650 synthesized cells against 119,260,
  124,540 timed endpoints against 98,453, and ten more. The figures moved
  with the intake RTL, as expected. After the run, ``--only
  bench,size,placement,routing,power --record`` renewed those checks'
  figures on the same layout; ``timed_endpoints`` and
  ``excepted_endpoints`` come from the timing audits of ``constrained`` and
  ``exceptions``, which took 2 h 45 min here, and were not renewed.
- ``power`` and ``ir`` are open on their ``tool:`` rows: the sign-off
  refuses the limits' negative ``power.macro_mw`` after its power analysis
  has run, gives no power figures and runs no IR analysis.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Source
   * - setup, hold (sign-off, both modes, SS/TT/FF)
     - +7.0 ps, +6.8 ps
     - ``slack`` 45 of 45
   * - setup, hold (flow, extracted)
     - +2.6 ps, +4.5 ps
     - ``make final``
   * - synthesized cells, registers
     - 140,679, 30,167
     - ``make synth``
   * - routed standard cells, SLVT
     - 169,991, 24.92%
     - ``make check-vt-final``
   * - core, die
     - 248.346 x 177.120 um (66.00%), 252.666 x 181.440 um
     - ``make check-final``
   * - ``clk`` insertion, skew (SS)
     - 378.9 ps, 35.3 ps
     - ``make final`` clock report
   * - router violations, global route overflow
     - 0, 306 tracks on 299 gcell edges
     - ``make check-routed``, global route log
   * - latency, lost stubs
     - 122 cycles (sparse_full, streams), 88 (sustained); none lost
     - ``bench``, ``goals``
   * - coverage, mutants
     - 99.83% lines, 99.08% branches; 90% and 90%
     - ``coverage``, ``mutants``
   * - standard-cell power, virus and sustained
     - 90.12 mW and 75.62 mW, ratio 1.192
     - power instance tables, ``make virus-ratio``
   * - drop estimate at virus power, VDD and VSS
     - 10.8 mV (1.72%), 10.3 mV (1.64%)
     - ``make ir-check``

Own checks
----------

``make signoff`` ended with 23 steps passed and 5 failed::

    signoff: passed: gds handoff ir-check ir-check-fails check-routed check-routed-fails check-final
      check-fails clock-report-fails check-vt-final check-vt-fails xcheck-rtl xcheck-synth xcheck-fails
      scan-shift scan-shift-fails equivalence-fails ir-maps ir-maps-fails handoff-check
      handoff-check-fails pin-order-check pin-order-check-fails
    signoff: failed: signoff-run power-sustained equivalence virus-ratio virus-ratio-fails
    signoff: 23 passed, 5 failed

Some lines of the passing steps:

- ``ir-check``: VDD 10.8 mV, 1.72%; VSS 10.3 mV, 1.64%, against 2.4%, with
  274,015 cells at the virus run's instance powers (90.1 mW) and the SRAMs
  at 31.2 mW. ``ir-maps``: the sustained run reads 10.4 mV and 9.9 mV.
- ``scan-shift``: 16 chains of 89 to 2,005 flops, 2,105 cycles shifted;
  chains 0 to 11 inverted, 12 to 14 as shifted, 15 inverted.
- ``xcheck-rtl``, ``xcheck-synth``: 200 core and 58 host samples after
  reset, no unknown control output.
- ``check-vt-final``: 24.92% SLVT. ``check-final``: 66.00% utilization,
  1.402:1, 641 pins on their edges, none south.
- ``handoff-check``: abstract 252.666 x 181.440 um with 643 pins and 724
  pin shapes equal to the DEF; the SS model within 0.47 ps of the netlist
  in setup (``htrans[1]``) and 1.19 ps in hold (``scan_in[4]``), against
  6 ps; the hand-off constraints read back alone give +2.99 ps setup at SS
  and +7.66 ps hold at FF in the functional mode.
- The sign-off's ``gatesim`` (24 of 24) ran the bench's ``mbist`` run on
  the synthesized and the routed netlist, from three random starts and from
  all ones.

What failed or went unchecked
-----------------------------

- ``signoff-run``: the whole sign-off's verdict, FAIL on ``record`` (above).
- ``power-sustained``: ``signoff/mta-sustained.toml --only power,ir`` ends
  with an error on both checks, for the same refusal of the SRAM powers;
  the pending rows are keyed to ``mta`` and do not cover the configuration
  ``mta-sustained``. Its instance table was written: 75.62 mW of standard
  cells.
- ``equivalence``: undecided at its 900 s budget. The job held the netlist
  to every value of an x of the RTL (a read of the stub queue's live bits
  past its 30 entries). With that x taken as don't care (007adbd, after
  the release commit) the same routed netlist, built by the local CI run of
  b30119d with an identical ``final.def``, was proved equal in 54 s, and
  ``equivalence-fails`` still found the swapped gate at ``out_data[3]``.
- ``virus-ratio`` and ``virus-ratio-fails``: the ratio script read the
  instance table only where the refused power check had status ``error``,
  and the whole run lists it as ``open``, so both stopped on "power check
  status is open" (exit 2). With that fixed (128c12c) the script reads
  90.121 mW against 75.624 mW, 1.192, FAIL against 1.2, and its failing
  inputs give exit 1 and 2 as they should. The ratio is a listed miss
  (design review R20, ``runs/virus-1.rst``).

Not run or not checked in release 1.0: the sign-off's own IR analysis (no
IR figure exists; the estimate stands in); ``--record`` of the timing
audits' figures (``signoff/pending``); the sustained run's power under its
own pending rows; a seeded redraw of the mutants; the hand-off TT and FF
models against flat timing; the bench case of design review R25. Global
routing leaves 306 tracks over on 299 gcell edges (``runs/route-7.rst``).
The sign-off's ``--record`` run afterwards (``--only
bench,size,placement,routing,power``) passed bench, size, placement and
routing again on the same layout.
