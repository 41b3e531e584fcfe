route-2: first routed design
============================

The whole flow from synthesis to the merged GDS (``make gds``) on the RTL of
1e1b56c with the lane changes then in the work tree: 121,796 synthesized
cells, core 233.766 x 166.860 um, macros on the 2.16 um grid and scan chains
along their bins (route-1). The bridge now synchronizes a registered copy of
``hresetn``, so no path misses by its constraint any more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other figures
   * - place (placement estimates)
     - +17.9 ps, TNS 0
     - +3.9 ps, before hold repair
     - HPWL 810,491 um
   * - cts (placement estimates)
     - +1.2 ps, TNS 0
     - +10.0 ps, both modes
     - 4,090 hold buffers for 2,516 ends; 1,270 setup buffers
   * - global route (global routes)
     - +8.6 ps, TNS 0
     - +10.1 ps, both modes
     - 1,911 hold buffers for 219 ends (worst -7.6 ps before);
       wire 1,192,302 um, usage 32.1%
   * - detailed route
     -
     -
     - 0 violations after 9 rounds (31 s), 0 antenna violations
   * - final (extracted parasitics)
     - +12.1 ps, TNS 0
     - +8.5 ps functional, +8.6 ps shift
     - 139,322 cells and 28 macros without fill and taps, 74% utilization

Clock insertion delay (mean of early and late arrival at the registers) and
skew, read one corner a session by ``flow/clock_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Clock
     - cts, slow
     - cts, fast
     - final, slow
     - final, fast
   * - ``clk`` (23,740 registers, 28 SRAM pins)
     - 335.3 ps, skew 25.3 ps
     - 196.7 ps, skew 17.7 ps
     - 321.2 ps, skew 25.2 ps
     - 187.0 ps, skew 16.3 ps
   * - ``clk`` SRAM pins
     - 332.0 to 358.0 ps
     - 191.8 to 211.2 ps
     - 318.8 to 342.9 ps
     - 182.7 to 200.3 ps
   * - ``hclk`` (91 registers)
     - 177.8 ps, skew 2.1 ps
     - 95.4 ps, skew 3.0 ps
     - 171.8 ps, skew 3.0 ps
     - 92.5 ps, skew 3.4 ps

The first global routes overflowed 22,390 tracks on 12,510 gcell edges and
came down to 14 edges in six rounds; after the repairs seven edges stay over
by one track, all at the pin edge of the reorder-buffer SRAMs::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (213.1800, 68.9700) - (213.7500, 69.5400) on Layer -
    Layer  Resource  Demand   Usage   Max H / Max V / Total
    M6     636755    252546   39.66%  1 / 0 / 13
    Total  4883076   1566076  32.07%  2 / 0 / 14
    [INFO GRT-9011] Tightest area (78.7, 41.0) (80.9, 43.3) um: 101% of what detailed routing can fill

Detailed routing cleared them. The global routes are therefore not free of
overflow, which is still to be mended: the 64x64 register files have about
200 pins on 28 um of M4 at their west edge, and cells stand up to the 2 um
halo in front of it.

The congestion estimate now peaks in the pin channels between the bank
columns and at the lane headers, no longer in the input region. The hold
repair after global routing added 1,911 buffers for ends short of the
10 ps margin by at most 17.6 ps; it was not examined further. The check of
``scripts/check_floorplan.py`` passes on the routed DEF too, with signal
wires on M1 to M7.

Sign-off
--------

The whole sign-off on this layout (``-j 6``, 121,796 cells) ran without
running out of memory. It was ended after 88 minutes, before its clocks,
sdc, constrained, exceptions, goals and record checks reported; the lines it
gave::

    PASS  design, size, structure, crossings, bench, coverage, mutants
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid, macros, parasitics, power
    PASS  lvs          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   (87 of 432 windows)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.9348 % (at most 2.4), 37.4 mV at u_calib.g_table[0].u_table.u_sram
            fail drop/VSS: 6.596 % (at most 2.4), 41.6 mV at g_lane[4].u_lane.u_headers.u_sram

The flow's port buffers pass ``scan_clk`` by, since the functional
constraints hold it at 0. ``flow/clock_tree.tcl`` now puts a buffer of its
own at that port; this was tried on the placed database alone, not yet in a
whole run. The supply drop peaks at the SRAMs, whose M4 supply bars reach
the grid only through the 0.12 um M5 straps; the grid is left as it is here.
