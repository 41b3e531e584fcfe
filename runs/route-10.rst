route-10: global routing overflow after the hold repair
=======================================================

Release 1.2's global route ended at 3 tracks over on 3 gcell edges. The
repair after it then changed the netlist in two passes: the setup pass
removed 1,277 buffers and inserted 1,957, and the hold pass found 1,355
endpoints short of hold, most of them scan inputs (``SI``), and inserted
4,155 hold buffers. The incremental routes of these changes ended at 16 and
then 12 edges, each one track over, all with free tracks. Detailed routing
was clean.

All trials below start from release 1.2's databases (commit b7eaefa's
layout) and use the committed flow at six threads. Their databases are not
kept, so the figures come from their logs.

Trials
------

- Buffers kept (``SKIP_BUFFER_REMOVAL`` set before the global route's
  repair). The setup pass then inserts 829 buffers and removes none, and
  ends at +8.0 ps. The hold pass still finds 1,419 endpoints and inserts
  4,222 hold buffers, so the hold buffers are not put back in place of
  removed ones. The incremental routes end at 7 and then 5 edges. After
  detailed routing (no violations), SLVT recovery and the routed repair the
  flow reads setup +4.6 ps and hold +9.6 ps, with 23.79% SLVT. Kept
  (4f842ac).
- Density limit in the band gaps. The gaps between the SRAM bands, from
  the calibration columns to the headers, were filled to 76-83% by
  placement, against 57-59% in the lane channels beside them, and the
  overflow edges of the first trial lie in them. A placement blockage with
  a density limit of 65% over each gap brought them to 49% in global
  placement. Detailed placement refused the blockage, since taps and edge
  cells stand under it (``DPL-0033``), so it was removed before detailed
  placement. Placement then ended at -62.6 ps (-2.4 ps without it), because
  the lane accumulators' paths cross the gaps, and the repair after global
  routing ended at -37.5 ps with 954 endpoints failing. The global route
  ended at 4 and then 3 edges, now at other places (a lane channel, the
  calibration column and the header column). Stopped before detailed
  routing and dropped.
- Tree evened out after clock tree synthesis, before the repair after it.
  The clock skew went from 67.5 to 65.0 ps by the tree's own estimate, the
  repair after the tree inserted 7,649 hold buffers (7,289 in release 1.2),
  and the global route ended at 9 and then 13 edges. Dropped.
- Wider hold margin in the repair after the tree, so that fewer hold
  buffers come after global routing, where they are routed incrementally
  (on release 1.3's tree database, which is release 1.2's; the flow's
  margin of 10 ps stays for every later repair). At 30 ps the hold pass
  inserted 33,020 buffers and stopped at the repair's buffer limit;
  stopped. At 15 ps it inserted 11,798 (7,289 at 10 ps) and left setup at
  +1.1 ps by the tree's estimate; the global route then started at 7 edges
  and ended at 8, and the hold pass after it still found 656 endpoints and
  inserted 2,901 buffers. Its worst endpoint was the same scan input as at
  10 ps (``g_lane[4].u_lane.ev_vetoes``, ``SI``), at -12.4 ps against
  -19.0 ps, although the repair after the tree had left it at least 15 ps
  over: the estimate after global routing, with the setup repair before the
  hold pass, reads such paths up to 27 ps shorter, so no margin at the tree
  takes their buffers out of the incremental routes. Stopped after global
  routing and dropped.

.. list-table:: Global routing overflow, gcell edges one track over
   :header-rows: 1

   * - Run
     - First route
     - After the repair
     - After power recovery
     - Hold buffers after global routing
   * - release 1.2
     - 3
     - 16
     - 12
     - 4,155
   * - buffers kept
     - 3
     - 7
     - 5
     - 4,222
   * - buffers kept, band-gap limit
     - 4
     - 3
     - 3
     - 4,533
   * - buffers kept, tree evened out
     - 9
     - 16
     - 13
     - 3,861
   * - buffers kept, hold margin 15 ps at the tree
     - 7
     - 10
     - 8
     - 2,901

Cause and what is left
----------------------

Each remaining edge is over by one track, in a band gap or next to a
macro edge, and has free tracks, while the layers are used at 28 to 45%
over the die (the first route's three edges are on M2 and M4). The hold
repair after global routing raises the first route's 3 edges to 5. The
design carries about 11,400 hold buffers in all (7,289 from the repair
after the tree and 4,155 after global routing in release 1.2), and the
worst endpoints of each hold pass are scan inputs. A flop feeding its
scan neighbour directly misses hold wherever the tree's skew between the
two exceeds its clock-to-output, so fewer hold buffers would come from less
skew between scan neighbours rather than from another placement density or
a wider margin.
Scan chain order by clock tree, with the chains stitched again after the
tree, was tried next (``runs/route-11.rst``).

The whole sign-off of the kept layout is release 1.3
(``runs/release-1.3.rst``).
