virus-2: the dividers in the lane copy
======================================

On release 1.2 the virus drew 88.33 mW of standard cells against 73.87 mW
for the sustained run, 1.196 times against the specification's 1.2, so it
was 0.31 mW short. The earlier attempts are in the record "virus-1: power
virus against the sustained run". This time we compared the instance tables
of release 1.2's two power runs block by block, each gate counted in the
block of the nearest named register that it feeds
(``scripts/power_blocks.py``).

Cause
-----

The solver, the largest block after the clock tree, drew only 6% more than
in the sustained run (21.05 mW against 19.78 mW), where the accumulators
drew 31% more. Its dividers drew 7.05 mW against 6.85 mW,
and the remainder registers of the ``1/beta`` divider drew less in the
virus than in the sustained run (2.33 mW against 2.39 mW). The dividers
step in every cycle, also after the six steps of a division, so they go on
switching with the remainder of each fit until the next fit loads them. The
generator's copy of the lane datapath, by which the candidate types are
chosen, stopped at the determinant and the numerators, so the type search
could not see the dividers.

Change
------

The copy now steps both dividers as the RTL does, with their remainders,
shift registers, trial differences, divisor and triple. For the release 1.2
types it counts 22,076 accumulator and solver toggles over two crossings
and 10,247 divider toggles. After the first search on the accumulators and
the solver, the generator scans each type's path and time on a grid of 8
and searches again for the most toggles of both together, with the
accumulator and solver count held at a floor of what the first search found
(``--datapath-floor``, 1.0 by default).

We measured two floors on the routed database of release 1.2, each with
``signoff run signoff/mta.toml --only power -j 2`` and the ratio script
against release 1.2's sustained run:

- ``virus-2a``, floor 1.0. Both types take the stub time -656 and its
  complement, with paths 200 and 152. The copy counts 22,193 and 11,289
  toggles.
- ``virus-2b``, floor 0.99. The second type's time moves to -1352. The copy
  counts 21,953 and 11,877 toggles.

The power check ends as in release 1.2, on the sign-off's refusal of the
limits' SRAM powers, after its instance table is written::

    OPEN  power        0 of 1 items passed, 1327 s
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

``virus-2a``::

    virus-ratio: test=virus 88.899 mW of standard cells (237.029 mW in all), test=sustained 73.869 mW (221.545 mW in all)
    virus-ratio: pass, ratio 1.203 against at least 1.2

``virus-2b``::

    virus-ratio: test=virus 88.808 mW of standard cells (236.907 mW in all), test=sustained 73.869 mW (221.545 mW in all)
    virus-ratio: pass, ratio 1.202 against at least 1.2

Results
-------

.. list-table::
   :header-rows: 1

   * - Block (six lanes together)
     - release 1.2 virus
     - ``virus-2a``
     - ``virus-2b``
     - sustained
   * - dividers
     - 7.05 mW
     - 7.38 mW
     - 7.60 mW
     - 6.85 mW
   * - solver, less the dividers
     - 14.00 mW
     - 14.00 mW
     - 14.01 mW
     - 12.93 mW
   * - accumulators
     - 12.22 mW
     - 12.27 mW
     - 12.32 mW
     - 9.33 mW
   * - input, calibration and distribution
     - 12.81 mW
     - 12.93 mW
     - 12.66 mW
     - 6.78 mW
   * - stub queues
     - 9.11 mW
     - 9.19 mW
     - 9.00 mW
     - 6.65 mW
   * - result queues
     - 2.72 mW
     - 2.78 mW
     - 2.81 mW
     - 2.76 mW
   * - ROB and output
     - 2.22 mW
     - 2.18 mW
     - 2.20 mW
     - 2.07 mW
   * - clock tree
     - 14.28 mW
     - 14.28 mW
     - 14.28 mW
     - 14.26 mW
   * - reader, headers, banks, registers and the rest
     - 13.93 mW
     - 13.90 mW
     - 13.94 mW
     - 12.24 mW
   * - standard cells
     - 88.33 mW
     - 88.90 mW
     - 88.81 mW
     - 73.87 mW
   * - ratio
     - 1.196
     - 1.203
     - 1.202
     -

In ``virus-2a`` the dividers gained 0.33 mW, mostly in the remainder of the
``t0`` divider (2.52 to 2.70 mW). The input, calibration and distribution
and the stub queues gained 0.21 mW as well. Both types now share their time
pair, so a stub of one type followed by one of the other still flips every
time bit, which is the likely reason. In ``virus-2b`` the dividers gained
0.56 mW, but the two types' times differ again, and those blocks lost
0.26 mW. The generator and the bench keep ``virus-2a``.

Checks
------

- The sign-off's bench check on the committed vectors passes, the virus
  run among its runs: ``PASS  bench  17 of 17 items passed``. The bench's
  model accepts every crossing, at four candidates and 32 stubs a lane.
- The virus run on the routed netlist inside each power check ends
  ``FIGURE fits_per_crossing 24`` and ``BENCH PASS``.
- ``make virus`` writes the committed vectors again unchanged.
- The drop estimate at the instance powers of ``virus-2a`` reads 10.3 mV
  (1.64%) on VDD and 9.8 mV (1.56%) on VSS against 2.4%, from the estimate
  script run directly on the routed database.

What went unchecked
-------------------

The whole ``make signoff`` was not run with the new vectors, and the
sustained run was not measured again, so the ratio uses release 1.2's
73.87 mW. ``make ir-check`` was not used, since its dry run in this build
lists the flow stages from synthesis on. The margin is 0.25 mW over the 88.64 mW that
1.2 times needs, so a new netlist calls for the vectors to be drawn and
measured again.

Not tried: AHB writes of the weight nibbles that no stub uses. WEIGHT
registers may be written while running, but the virus run fits 16 AHB
transfers, and the AHB slave, the bridge and all registers together drew
only 0.09 mW more than in the sustained run, with 0.05 mW for each weight
register. Writes could not make up 0.31 mW. Weights free of the complement
rule were not tried either, since the weight bits of the calibrated word
would stop flipping (first record).

On release 1.3's layout
-----------------------

Release 1.3 (``runs/release-1.3.rst``) keeps the netlist of synthesis, so
``make virus`` draws the same vectors, but its layout differs after global
routing. Both workloads were measured again on its routed database with the
committed vectors, each by the power check alone (``virus-13``:
``signoff run signoff/mta.toml --only power -j 2``; ``sustained-13``: the
same with ``signoff/mta-sustained.toml``)::

    virus-ratio: test=virus 88.322 mW of standard cells (236.447 mW in all), test=sustained 73.339 mW (221.012 mW in all)
    virus-ratio: pass, ratio 1.204 against at least 1.2

Against release 1.2's layout the virus lost 0.58 mW and the sustained run
0.53 mW, so the ratio stays above 1.2 with a margin of 0.33 mW. The release
run itself measured the vectors that came before this record.
