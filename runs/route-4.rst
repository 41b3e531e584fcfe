route-4: a power grid for the virus load
========================================

The whole sign-off of route-2 measured 5.9% and 6.6% of static drop on VDD
and VSS at the virus power, against 2.4%. Its analysis takes 150 mW: 40 mW of
standard cells and 110 mW of SRAMs, since the configured SRAM powers come on
top of the SRAMs' own Liberty power. To find the cause without a sign-off run,
the flow gained a drop estimate (``make ir-estimate``) that loads the routed
grid, takes each cell's power from a sign-off power run and solves the grid
from the same feed points. On route-3 it read 36.7 mV on VDD where the
sign-off read 37.4 mV on route-2.

With M8 and M9 made ideal the estimate still read 14.7 mV, at the SRAMs, and
the rest came from the two top layers:

- Each SRAM's supply is a set of M4 bars 8.4 um long, reached only by the one
  or two core M5 straps that crossed it. Every SRAM now has a grid of its
  own with M5 straps every 1.08 um, and the narrow header register files
  also get M6 and M7 of their own up to M8.
- M8 and M9 straps were 2 um wide every 12 um a net. They are now 2 um wide
  and 1 um apart, the maximum width and the least spacing of long wires.
- A bump fed one point on each strap under its pad. It now feeds three
  points 5 um apart on each strap that lies wholly under the pad.
- M5 and M7 straps repeat every 2.7 and 5.4 um over the whole core, where
  they were that dense only over the lanes.

A first try put M6 and M7 over every SRAM. It overflowed 43 gcell edges in
global routing, at the ROB's and the calibration tables' pin edges, where M6
is the only horizontal layer left above the macro. Only the header register
files keep M6 and M7 of their own now.

Drop estimate on the routed grid, with the cell powers of the route-2 virus
run (40 mW):

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM power
     - VDD
     - VSS
   * - route-3
     - 110 mW
     - 36.7 mV
     - 35.7 mV
   * - route-4
     - 110 mW
     - 12.7 mV (2.02%)
     - 10.1 mV (1.60%)
   * - route-4
     - 31.2 mW, the specification's SRAM powers alone
     - 6.3 mV
     - 5.6 mV

The worst VDD point is the south-west corner, where all four corner bumps
are VSS and the calibration tables draw most.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other figures
   * - place
     - +7.1 ps, TNS 0
     - +0.4 ps, before hold repair
     - core 232.848 x 166.320 um, 66.01% at the start
   * - cts
     - +2.2 ps
     - +10.0 ps
     - ``clk`` 321.9 ps insertion, 32.6 ps skew (slow)
   * - global route
     - +8.0 ps
     - +10.0 ps
     - 1,188,789 um of wire, 17 gcell edges over by one track
   * - detailed route
     -
     -
     - 0 violations
   * - final (extracted)
     - +6.2 ps, TNS 0
     - +2.1 ps
     - 138,862 cells and 28 macros

The RTL is that of route-3. The global routes overflow at the ROB SRAMs' pin
edge as before (9 of the 17 edges on M6); detailed routing clears them.
