route-1: first global routes
============================

Two attempts at global routing on the 121,796-cell netlist (core
233.766 x 166.860 um) failed, each for a cause outside the router's
settings.

Pin access
----------

The first attempt stopped before routing::

    [ERROR DRT-0073] No access point for u_calib.g_table\[2\].u_table.u_sram/rd_out[0]
    (fakeram7_256x32). 2284 pins have none (... fakeram7_256x32/addr_in[0] N: 6, FN: 6,
    fakeregfile_32x46/... N: 5, fakeregfile_64x64/... N: 3). 2284 pins of blocks lie on
    no track of their layer

The SRAM pins are on M4, whose tracks are 48 nm apart from the die's origin,
and the floorplan put the macros on rows (270 nm). Only the macros of the
south band happened to be on tracks. ``flow/floorplan.tcl`` now places
macros on the least common step of rows and M4 tracks (2.16 um), the band
pitch is a whole number of these steps, and the script fails if any signal
pin of a macro is off its track. The floorplan check still passes: the top
band is 16.86 um from the north edge, the band gaps are 12 um.

Overflow
--------

The second attempt routed, but with far too little room, and did not
converge; it was stopped after ten rounds::

    [INFO GRT-9038] Overflow of the first routes: 979673 tracks on 155167 gcell edges
    [INFO GRT-9038] Overflow: 614056 tracks on 233802 gcell edges   (round 5)
    [INFO GRT-9038] Overflow: 585228 tracks on 228122 gcell edges   (round 10)

Most of it was on vertical edges, in the input and calibration region and
around the lane headers. Lowering the layer adjustment from 0.25 to 0.1
changed nothing (582,751 after three rounds). The placement showed why: the
wire length rose from 774,014 um at the end of global placement to
1,951,986 um at detailed placement, 1,571,034 um of it vertical. The scan
stitch sorted its cells by bin first and by position along the bin last;
as Tcl's sort is stable, the last key won, so each chain ran across the core
from bin to bin at almost every step. With the keys in the right order the
chains follow the serpentine.

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL after detailed placement
     - Overflow, first routes
     - Overflow, round 10
   * - scan chains across the bins
     - 1,951,986 um
     - 979,673 tracks
     - 585,228 tracks
   * - scan chains along the bins
     - 792,578 um
     - see route-2
     - see route-2

The clock tree of that run: ``clk`` 337.4 ps mean insertion and 26.5 ps of
skew at the slow corner (198.2 ps and 27.7 ps at the fast one), ``hclk``
164.4 ps and 2.4 ps; setup +4.7 ps, hold +10.0 ps after repair in both
modes, with 3,179 hold buffers.
