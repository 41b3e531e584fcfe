route-8: global routing overflow and the routed repair
=====================================================

Release 1.0 left 306 tracks over the adjusted capacity on 299 gcell edges
after global routing, every edge with free tracks, while detailed routing
ended clean. We looked for the cause on release 1.0's tree database and
changed the routing capacity and the routed-database stage. All layout runs
below used the committed scripts at six threads; the global routing trials
ran global routing alone on release 1.0's ``cts.odb`` at four threads,
without timing, so their counts sit under the flow's own (222 tracks with
the platform's settings, against 306).

Where the overflow is
---------------------

The congestion report of release 1.0 puts the overflow in two places:

- the channels between the SRAM bands, west of the headers (x 55 to
  110 um, y 40 to 60 um), where the stub queues of lanes 0 to 3 read out to
  their readers; the nets at the crowded edges are mostly driven by the
  lanes' ``g_queue`` registers and the stub distribution;
- the header column (x 138 to 150 um, y 90 to 120 um), which the lanes'
  traffic from the banks to the datapaths has to cross. A header register
  file blocks M1 to M4 over 16.8 um of height, so only M6 crosses it
  horizontally, and edges over it have 1 to 7 tracks.

Every overflowing edge exceeds the capacity that global routing keeps for
itself: the platform reserves a quarter of every layer's tracks for the
detailed router.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks / edges)
     - Result
   * - bands
     - top SRAM band moved to the north edge, band channels 25 um instead
       of 18.5 um (full flow)
     - 406 / 397
     - the placer filled the wider channels; placement setup -38.6 ps
       against -3.3 ps; dropped
   * - header straps
     - header M6 straps removed (global routing alone)
     - 209 / 205, against 222 / 218
     - the straps are not the cause; the header macros' obstruction is
   * - reserve 0.20
     - a fifth of every layer kept free (global routing alone)
     - 25 / 25
     -
   * - reserve 0.15 from M4
     - M2 and M3 at a quarter, M4 to M7 at 0.15
     - 30 / 30
     -
   * - reserve 0.10 from M4
     - M2 and M3 at a quarter, M4 to M7 at a tenth
     - 0 / 0
     - taken into the flow

M2 and M3 carry the cells' pin access and keep the platform's quarter. M4
to M7 hold no cell pins, and their straps and the via stacks down to the
rails already count as blockages, so a tenth is kept free there. The
setting is made before global routing (``flow/global_route.tcl``), so the
placer's own estimate of crowding does not change: the placement and tree
databases of the full flow with it were identical to release 1.0's.

In the full flow, with timing-driven global routing and the repair after it,
the overflow ended at 4 tracks on 4 edges, one track each: in the channel
between the two lower SRAM bands beside lane 0's and lane 2's west banks
(x 61 to 73 um, y 49 to 58 um), and one at the header column. Detailed
routing stayed clean (0 violations). Setup after routing and the SLVT
recovery read -0.6 ps (release 1.0: +2.6 ps).

Routed repair
-------------

The routed-database stage (``make eco``) now ends with a timing repair on
extracted parasitics, in both modes at both corners, which routes the
changed nets again and keeps a round only when it gains. The repair
runs after the SLVT recovery. In the other order the repair reached +4.4 ps,
and the recovery's swaps back to LVT then moved neighbouring paths to
+1.1 ps, under the recovery's floor, which stopped the build.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - SLVT
     - Router violations
   * - after detailed routing and the SLVT recovery (final report)
     - -0.6 ps
     - +8.8 ps
     - 25.00%
     - 0
   * - routed repair, round 1
     - +4.3 ps
     - +9.4 ps
     -
     - 0
   * - routed repair, round 2
     - +4.4 ps
     - +9.4 ps
     -
     - 0
   * - final report (extracted, both modes and corners)
     - +4.4 ps
     - +9.4 ps
     -
     - 0

``make check-routed`` reads the repair's log after the routing stage's, so a
repair that leaves violations stops the flow; ``make check-routed-fails``
shows it failing on a repair log that ends with two.

Not fixed
---------

The 4 tracks left over sit where the stub queues of lanes 0 and 2 read out
across the channel between their bands, and at the header column, where the
header register files block the lower layers across the lanes' path from
the banks to the datapaths. Moving the headers out of that path, or giving
the queues' read-out more room, changes the floorplan and was not tried. The release-1.1 record gives the figures of the whole build.
