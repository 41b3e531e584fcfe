route-9: setup closure with the ROB bypass
==========================================

The ROB bypass of design review R25 (first f9c0189, now ed12c16) adds 129
registers to the reorder buffer and changes no lane logic, but the netlist
that synthesis draws from it is a new draw, and its layout missed setup.
This record follows that miss to its cause and the fix (3b0a41d). All
layout runs used the committed flow scripts at six threads; the trials
before the fix ran on copies of the build whose databases are not kept, so
their figures come from their logs.

Trials before the fix
---------------------

.. list-table:: Worst setup slack of the functional mode at SS, ps
   :header-rows: 1

   * - Trial
     - Cells (synthesis)
     - Estimate's miss
     - Placement
     - Clock tree
     - Global route
     - Routed, after SLVT recovery
     - After the routed repair
   * - bypass, medium synthesis effort
     - 138,744
     - 312
     - -54.6
     - -8.4
     - -21.5
     - -26.5 (recovery stopped at its floor)
     -
   * - bypass, high synthesis effort
     - 137,415
     - 163
     - -38.0
     - -64.6
     - -18.2
     - -16.2 (SLVT 25.0%)
     - -7.6 (TNS -22.5 ps, hold +9.5)
   * - bypass, best of four synthesis draws at high effort
     - 139,493
     - 
     - 
     - -1.4
     - -7.3
     - -9.4 (recovery stopped at its floor)
     -
   * - bypass and carry-save accumulator, high effort (3b0a41d)
     - 138,590
     - 83
     - -2.4
     - +2.1
     - +9.0
     - +3.4 (SLVT 24.70%)
     - +5.2 (hold +9.4)

On the high-effort trial, more repair rounds on the routed database, with
every gain kept and a larger area allowance, stayed at -7.6 ps. Its global
routing left 3 tracks over on 3 gcell edges and detailed routing was clean.

Cause
-----

The worst paths of the routed high-effort trial all ran in the lanes'
accumulators, from ``weight_path_2`` (``w L``) through the ``w L t``
product into ``cross_save`` and ``cross_carry``; in lane 1 the launching
register's clock also came 70 ps after the capturing one's, through a
branch of its gated clock tree (``clkbuf_4_6__f__031410_``, a BUFx4 with a
fanout of 2 and 55 ps), of which path pessimism removal gave back 42 ps.
The synthesis estimate named the same loop (``path_2`` into
``square_carry``, the ``w L L`` product).

Each product was resolved by a carry-propagate adder ahead of the one
full-adder level of the accumulator loop: a 15 x 16 bit multiplier with its
final adder, then the 3:2 level, in one cycle. The fix leaves the products
unresolved: their partial products go into a tree of 3:2 compressor levels
with the sum's two vectors (``mta_csa_tree``; specification, Lane
pipeline), six levels for the cross sum. No register or cycle count
changes, and the bench, coverage and mutant checks pass as before (design
14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2 with the same
five survivors).

Result
------

With the fix the accumulator left the worst paths. The synthesis
estimate's latest path runs from the reader's slot pointer into a stub
queue's head pointer; after the routed repair the flow's worst setup path
ends at a stub queue entry. A sign-off run of the routed layout with
``--only slack,electrical`` read setup +11.5 ps and hold +9.0 ps in both
modes at all three corners (45 of 45 items), and electrical 13 of 13.

Global routing overflow
-----------------------

The first global route of the fixed layout ended at 3 tracks over on 3
gcell edges, its extra passes ending after the 26th of 30 (4, 5, 3, 3
and 3 over the last five). The repair after global routing then added 4,155 hold buffers, and the
incremental routes of the repaired nets, with few passes, ended at 16 and
then 12 gcell edges, one track each, all with free tracks.

A trial routed the repaired netlist again in full, with up to 100 passes,
after the repairs. Its passes ended after the 26th of the 100 allowed, as
in the first route, at 10 tracks on 10 edges, so the route moved the
overflow around rather than removing it. It was not taken. The
overflow stays open (README, Status).
