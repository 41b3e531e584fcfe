route-3: the flow from a clean checkout
=======================================

The CI run of 1104bc5 built the whole flow in a fresh clone, from synthesis
to the merged GDS, in 760 s on six threads. The RTL is that of route-2 but
for the calibration read-back, which now picks its table by case, so no read
passes the end of the array. Synthesis also writes its inner stages and a
word-level reading of the RTL for the equivalence check, which leaves the
netlist as it was. The flow now buffers ``scan_clk`` at its port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other figures
   * - synth
     -
     -
     - 119,285 cells, 23,831 registers
   * - place
     - +14.4 ps, TNS 0
     - +1.1 ps, before hold repair
     - core 232.848 x 166.320 um, 66.01% at the start
   * - cts
     - +12.1 ps
     - +10.0 ps
     - ``clk`` 325.7 ps insertion, 28.5 ps skew (slow)
   * - global route
     - +8.6 ps
     - +10.0 ps
     - 1,188,156 um of wire, 13 gcell edges over by one track
   * - detailed route
     -
     -
     - 0 violations
   * - final (extracted)
     - +0.5 ps, TNS 0
     - +6.0 ps
     - 138,779 cells and 28 macros

The floorplan check passes on the placed and routed DEFs, and the early
sign-off passes sdc, constrained, exceptions and the tap rule. Setup after
routing is 11.6 ps worse than in route-2, on a netlist 2,511 cells smaller;
the paths were not read. The global routes still overflow at the ROB SRAMs'
pin edge, as in route-2.
