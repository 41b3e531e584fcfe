synth-2: synthesis with the new stub intake
===========================================

The lane's intake changed from one 32-entry stub queue to a 30-entry queue
for each bank, with direct feed to the accumulator (specification, Stub
intake). We synthesized the block with ``make synth`` at e011f37, and the
RTL before the change (216c6a0) with the same script, constraints and
``LANES = 6``. The synthesis flattens the block and writes no hierarchy
report, so the lane was also synthesized alone (``mta_lane``, ``LANE = 0``,
clock constraint only).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (216c6a0)
     - After (e011f37)
   * - cells, block
     - 119,313
     - 140,679
   * - registers, block
     - 23,831
     - 30,167
   * - standard-cell area, block
     - 25,280 um2
     - 28,765 um2
   * - worst slack estimate, block
     - -391 ps (solver)
     - -420 ps (solver)
   * - cells, lane alone
     - 17,354
     - 20,439
   * - registers, lane alone
     - 3,300
     - 4,356
   * - worst slack, lane alone
     - -47 ps (solver)
     - -38 ps (solver)

The before figure differs from the 119,285 cells recorded earlier by 28,
from the synthesis script's run-to-run choices. The block grows by 21,366
cells, 17.9%, about 3,560 a lane. Most of it is the second queue: 30
entries of 37 bits, with a head multiplexer for the bank write and a search
and multiplexer for the direct feed. A clock gate on each entry replaces the
hold multiplexers on its 37 bits, and both queues share the intake's six
columns; a trial with hold multiplexers and a column rotation in each queue
gave 175,008 cells.

Timing is the synthesis estimate (ideal clocks, wires by fanout, before any
repair). Its 20 worst endpoints in the block are all in the solver, from
-420 to -396 ps, as before the change. Earlier trials of the intake had its
own paths on top: the direct feed's station through the repeat test into
``fed`` (-630 ps), the hit-bit write's fanout to 512 bits (-405 ps) and the
feed search into the reader's slot opening (-459 ps). They were cut by
setting a hit bit a cycle after its write, adding the fed station to
``fed`` a cycle late, and running the repeat test of a direct feed beside
the next cycle's bank access.

Not run: placement, routing and sign-off timing of this netlist, so the
path figures above are estimates only; the equivalence check; the
four-state simulation. The 60 entry clock gates a lane are new to the clock
tree and scan stitch scripts and have not been through them.
