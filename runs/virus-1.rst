virus-1: power virus against the sustained run
==============================================

The specification asks for a virus that draws at least 1.2 times the
standard-cell power of the sustained run, SRAMs left out. On route-5 the
virus drew 99.85 mW against 84.56 mW, 1.181 times (design review R20). We
made three attempts and two rounds of combinations on the same routed
database (route-5, ``final.v`` with its extracted ``final.spef``), each
measured by the sign-off's power check (gate-level activity over the window
of crossings 4 to 12, ``--only power -j 2``), not estimated.

The power check stops on the current limits, whose SRAM figures are
negative::

    ERROR power        0 of 1 items passed, 1295 s
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

The runs below were therefore made with a configuration that differs from
``signoff/mta.toml`` only in the earlier SRAM figures (1.2, 0.6 and 1.5 mW,
as in the route-5 runs). Standard-cell power does not depend on them. The
sustained run measured the same way (``virus-sustained``) gave 84.562 mW,
as on route-5. The block figures come
from ``power/instances.tsv`` of each run, with every gate counted in the
block of the registers that it feeds.

Attempts
--------

- SRAM accesses (``virus-a1``). The calibration tables cannot be read over
  AHB while running (ERROR), so the run reads the ID, weight and threshold
  registers instead. Cycles without new work carry copies of candidates and
  stubs already sent, which write the header SRAMs and stub banks again with
  the same words and read the calibration tables in every cycle. A lane then
  takes 35 stubs a crossing. 100.71 mW: the header queues gained 0.31 mW,
  the headers 0.16 mW and the stub queues 0.15 mW.
- Search by load, measured. The stub index field carries the heaviest load
  in the generator's figure, so ``virus-a2`` interleaved the candidates on
  every port for the most index toggles. 99.40 mW: a queue entry then met a
  less different word at each write, and the stub queues lost 0.23 mW and
  the banks 0.13 mW. The search over candidate type values then went on by
  measured power, from the lane copy's choice (below) towards fits whose
  sums, determinant and numerators differ in the most bits:
  ``virus-c3`` 100.39 mW, with ``S_t`` of opposite signs ``virus-c2``
  99.11 mW, with the copy's toggles allowed 10% lower ``virus-c1`` 98.94 mW.
  The solver drew less in each (20.80 to 21.89 mW against 21.97 mW), so the
  copy's own figure was kept.
- Accumulator and solver toggles. A copy of the lane's accumulator and
  solver registers and products in the generator counts the bits that
  toggle over two crossings, and a greedy search picks two candidate types
  for the most toggles. With free values (``virus-a3``) the solver gained
  0.87 mW and the accumulators 0.27 mW, but the distribution, queues and
  calibration lost 1.26 mW, because the calibrated word no longer flipped
  every bit from one stub to the next: 99.59 mW. With the high chamber's
  weight, path and time held to the complements of the low one's
  (``virus-b3``) the lane gained without that loss: 100.36 mW.

The combinations were ``virus-b1`` (types, candidate copies and register
reads, 100.97 mW) and ``virus-b2`` (types, candidate and stub copies and
register reads, 101.31 mW). A last run, ``virus-d1``, gave 18 of the 24
candidates a ninth stub in place of the stub copies, so that every lane
reads a stub in every cycle. The accumulators gained 0.56 mW, but the
solver lost 0.40 mW and the stub queues 0.38 mW with the types that the
copy then chose: 100.73 mW. The bench and the generator keep ``virus-b2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Standard cells
     - Ratio
   * - route-5
     - values by load alone
     - 99.85 mW
     - 1.181
   * - ``virus-a1``
     - copies in idle cycles, register reads
     - 100.71 mW
     - 1.191
   * - ``virus-a2``
     - indices interleaved by load
     - 99.40 mW
     - 1.175
   * - ``virus-a3``
     - two types from the lane copy, free values
     - 99.59 mW
     - 1.178
   * - ``virus-b3``
     - two types, complementary chamber kinds
     - 100.36 mW
     - 1.187
   * - ``virus-b1``
     - b3, candidate copies, register reads
     - 100.97 mW
     - 1.194
   * - ``virus-b2``
     - b3, all copies, register reads
     - 101.31 mW
     - 1.198
   * - ``virus-c3``
     - b2, types for the most differing fit bits
     - 100.39 mW
     - 1.187
   * - ``virus-c2``
     - c3 with ``S_t`` of opposite signs
     - 99.11 mW
     - 1.172
   * - ``virus-c1``
     - c2, lane copy's toggles down to 90%
     - 98.94 mW
     - 1.170
   * - ``virus-d1``
     - b2 with ninth stubs in place of stub copies
     - 100.73 mW
     - 1.191

By block, route-5 against ``virus-b2``, with the sustained run:

.. list-table::
   :header-rows: 1

   * - Block (six lanes together)
     - route-5 virus
     - ``virus-b2``
     - sustained
   * - solver
     - 21.76 mW
     - 21.97 mW
     - 20.53 mW
   * - stub queues
     - 18.63 mW
     - 18.79 mW
     - 15.26 mW
   * - accumulators
     - 16.04 mW
     - 16.52 mW
     - 11.93 mW
   * - clock tree
     - 15.93 mW
     - 15.95 mW
     - 15.93 mW
   * - header queues and headers
     - 2.65 mW
     - 3.13 mW
     - 2.09 mW
   * - input, calibration and distribution
     - 11.48 mW
     - 11.44 mW
     - 6.22 mW

``make virus-ratio`` on ``virus-b2``::

    virus-ratio: test=virus 101.306 mW of standard cells (280.620 mW in all), test=sustained,seed=1 84.562 mW (263.418 mW in all)
    virus-ratio: FAIL, ratio 1.198 against at least 1.2

Open
----

The virus stays 0.17 mW short of the specification's 1.2. Both runs pay the
same 16 mW of clock tree, and most of the lanes' flop power is at their
clock pins, so the virus can only raise the data-dependent part. Among
``virus-b2`` and ``virus-c1`` to ``virus-c3``, which differ only in the
type values, the lane copy's toggle count (22,076 down to 20,020) ranked the
runs in the order of their power. It did not for ``virus-d1`` (23,739),
whose fits hold nine stubs.

Not tried: AHB writes of the weight nibbles that no stub uses, four
candidate types (the lane copy gave no more toggles than with two), weights
free of the complement rule (0.6% more in the lane copy, against four
calibrated bits that would stop flipping), and glitch power, which the
power check does not count.

After the intake change
-----------------------

With the new stub intake (RTL freeze at e011f37) the bench's model rejects
a crossing with more than four candidates or 32 stubs in a lane as traffic
outside the interface's bound, and the copies of ``virus-b2`` take every
lane to 35 stubs and more than four candidates. The virus run failed with
a model error on every measured crossing. The generator now leaves idle
cycles to complemented words with their valid bits low, as before
``virus-a1``, and keeps the type search of ``virus-b3`` and the register
reads of ``virus-a1``. The vectors were regenerated from the intake RTL's
netlist, and the bench passes. Its ratio on the final layout is in
``runs/release-1.0.rst``.
