route-11: scan order by clock tree after the tree
=================================================

Release 1.3's global route ends at 3 gcell edges over capacity, and the
repair after it at 5, once it has put in 4,222 hold buffers. The design
carries 11,871 hold buffers in all. This run record follows the next step
that route-10 named: a scan order that follows the clock tree.

Cause
-----

Counted on release 1.3's routed netlist (``build/mta/final.v``, 168,616
standard cells) by tracing every hold buffer to the pins it feeds: 9,142
of the 11,871 hold buffers feed scan inputs (``SI``), 1,311 feed ``D``
pins. Each scan path from one flop to the next was then classed by the
clock tree nets of the two flops:

.. list-table::
   :header-rows: 1

   * - scan path between
     - paths
     - hold buffers on them
     - buffers a path
   * - flops on one leaf
     - 8,783
     - 63
     - 0.007
   * - flops of one clock gate's tree, on different leaves
     - 4,704
     - 358
     - 0.076
   * - flops of two clock gates' trees
     - 15,865
     - 8,578
     - 0.54

The clock reconvergence pessimism that the timer removes covers the tree
that two flops share, so a path between two gates' trees keeps the
pessimism of everything below the test multiplexer. The chains are
stitched after global placement along a serpentine over the core, before
the tree exists, and the design has 371 gate trees over 2,214 leaves, whose
flops lie interleaved: a leaf's flops span 31 um (median, half perimeter)
for 12 flops. Two neighbours on a chain therefore sit on different gate
trees more than half of the time.

Trials
------

All trials start from release 1.3's placement (clean build of 291e38f,
identical placement database) and run the flow at six threads from the
clock tree on. The two window trials ran the script of c941883 before its
output file and report line were renamed (``c941883+`` in runs.csv). Their
databases are not kept; the figures come from their logs and netlists.

- Leaf groups. Each chain's flops grouped by leaf, the leaves taken along
  the chain's serpentine by their mean position, nearest neighbour inside a
  leaf. Leaf changes along the chains went from 21,074 to 4,966 and the
  repair after the tree found 1,507 endpoints short of hold instead of
  4,629, but the chains' wire went from 70.0 to 99.7 mm, and the first
  global route ended 44 edges over (38 after its repair). Stopped in
  detailed routing; this version of the script is not kept.
- Window, weight 1 (``SCAN_ORDER_BY_TREE=1 SCAN_ORDER_HORIZONTAL_WEIGHT=1``,
  flow/scan_order.tcl). Going along each chain as stitched, the next flop is
  the cheapest of the next 64 not yet taken, its cost the distance plus
  8 um for a change of gate tree or 1.2 um for a change of leaf. Changes
  of gate tree 16,080 to 8,646, of leaf within a tree 4,994 to 3,085; scan
  wire 69.8 to 58.3 mm. The repair after the tree put in 4,696 hold buffers
  instead of 7,289 and ended at +0.3 ps setup. But the chains' horizontal
  wire went from 16.3 to 29.8 mm while the vertical fell from 53.7 to
  28.7 mm, and the horizontal layers carry every overflow edge of release
  1.3: demand on M2, M4 and M6 rose by 2.3% and fell by 3% on M3, M5 and M7.
  The first global route ended 13 edges over, the repair after it put in
  3,133 hold buffers (656 endpoints) and left 12. Detailed routing clean;
  the flow ended at setup +5.9 ps, hold +6.4 ps (an input port in shift
  mode at the fast corner, ``cand_data[53]``), 164,720 cells of which 7,854
  hold buffers, SLVT 24.64%, clk 385.5 ps insertion and 43.1 ps skew.
- Window, weight 8 (``SCAN_ORDER_BY_TREE=1``, the script's default weight).
  The horizontal distance counts eight times the vertical. Changes of gate
  tree 16,080 to 11,597, of leaf 4,994 to 3,618; horizontal scan wire 16.1
  to 16.4 mm, vertical 53.7 to 38.3 mm. The repair after the tree put in
  5,788 hold buffers and ended at -1.5 ps setup; the first global route
  ended 9 edges over, the repair after it put in 3,077 hold buffers and
  left 12. Detailed routing clean; the flow ended at setup +4.5 ps, hold
  +8.8 ps, 165,139 cells of which 9,151 hold buffers, SLVT 20.36%, clk
  382.3 ps and 42.1 ps.

Result
------

The scan order by tree takes a quarter to a third of the hold buffers away
and, with the weight, three points of SLVT, at equal timing, but both
versions end global routing 12 edges over capacity instead of 5: the
overflow edges stay where they were (the channel between the lanes' second
banks and the header column at x = 128.8 um, and the band gap above lanes
0 and 1 near x = 96 to 99 um), now more of them. The hold buffers put in
after global routing, 3,077 to 3,133 against 4,222, are still the step
that raises the overflow, because the repair after the tree leaves most
scan endpoints at its 10 ps margin and the routed parasitics take some
below it again.

Pin-dense cells
---------------

The overflow edges of release 1.3 and of both window trials hold many
OA332x1 cells, the eight-pin gates of the stub queues' read-out: 56 of the
343 instances from x = 128 to 130 um, y = 100 to 125 um, and 32 of 305 at
x = 95 to 100 um, y = 46 to 56 um (release 1.3's routed DEF). One more
trial gave every OA332x1 one site of padding on each side in detailed
placement (a hook before the flow's detailed placement, not committed),
from the floorplan on, scan order as stitched. Placement ended at -0.1 ps
(-2.4 ps in release 1.3), but the repair after the tree at -32.9 ps, and
global routing at 9 edges over, again along x = 128.8 um: the padding
spreads the gates by a site and leaves the column where it was, so the
column is not made by the gates' pin access alone. Stopped after detailed
routing; dropped.

Not kept as the flow's default: ``SCAN_ORDER_BY_TREE`` stays 0, so the
layout is release 1.3's. The option and its script stay in the flow for a
run that also widens the header channel or the band gap, since together
they may end with fewer overflow edges and fewer cells than either alone;
that run has not been made.
