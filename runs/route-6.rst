route-6: bump array offset, clock buffers off row ends, pin edge strips
=======================================================================

Route-6 starts from the route-5 netlist and changes the floorplan, the power
grid and the clock tree stage. The targets were a static drop of 2.1% or less
on each rail at the virus power, 0.3 points under the specification's 2.4%,
and a global route with no gcell edge over its adjusted capacity.

Supply drop
-----------

The power report's instance table of the route-5 sign-off and the drop
estimate (``make ir-estimate`` with that table and the specification's SRAM
powers) showed two causes:

- Bump distance. A bump array with a bump at the die centre fits three rows,
  35 um in from the south and north edges, and seven VDD bumps against eight
  VSS. The densest current of the core, the lanes' accumulators at up to 2.9
  times the mean power density in 10 um bins, stands largely in those edge
  bands east of the stub banks. The estimate's worst points were at the
  south-east corner on VDD and at the south edge beside the header column on
  VSS.
- Row ends. With M8 and M9 taken as ideal, the estimate's drop through M7
  down to the rails peaked at 4.9 mV, and every local peak was a BUFx12f
  clock buffer (20 to 35 uW) at a row end beside a macro. The rails there
  reach the nearest M5 strap over a stub of up to 2.7 um. The clock buffers
  as a whole are spread evenly (at most 0.13 mW in a 10 um bin, half the
  mean cell power of a bin), so their number was not the cause.

Three changes followed:

- The bump array takes as many rows and columns as fit with every pad inside
  the die, centred on it, VDD at the south-west bump: five columns and four
  rows, rows 10.3 um from the south and north edges, ten bumps of each net
  (``flow/bumps.tcl``, ``signoff/mta.bumps.toml``). The other checkerboard
  phase gave 8.5 / 9.7 mV in the estimate against 9.1 / 8.7 mV, so VDD is
  at the south-west bump.
- The clock tree stage moves each clock buffer within 2.7 um of a row end
  2.7 um into its row and holds it there while the rest is legalized (156
  buffers on route-6).
- The header register files' own M6 straps are 4.32 um apart instead of
  2.16 um, for the routing below. A rerun with 2.16 um (route-6b, commit
  ec93765) left 18 gcell edges over and +2.3 ps of hold, so 4.32 um stayed.
  With the specification's 0.6 mW a header SRAM the pitch does not change
  the drop; with the SRAM view's own 7.7 mW, regridded copies of route-6
  read 18.3 / 18.3 mV at 2.16 um against 20.4 / 19.8 mV at 4.32 um.

Estimates on route-5, specification's SRAM powers, cell powers of the route-5
virus sign-off:

.. list-table::
   :header-rows: 1

   * - Layout and bumps
     - VDD
     - VSS
   * - route-5, bump at the die centre
     - 12.0 mV (1.91%)
     - 11.6 mV (1.84%)
   * - route-5, four-row array
     - 9.1 mV (1.44%)
     - 8.7 mV (1.38%)
   * - route-5 clock tree with the buffers moved, four-row array
     - 8.5 mV (1.36%)
     - 8.7 mV (1.38%)

Global routing
--------------

Route-5's global routing left 16 gcell edges one track over the adjusted
capacity, and not all at the ROB pin edge. Its congestion report lists six
places in front of the ROB pin edge, six at the north end of the pin channel
between the calibration tables, and two at a corner of the lane 2 banks
where their pin channel opens into a band gap. The report's nets and the
placement gave the causes:

- In front of every SRAM pin edge the rows were over 80% full, while the
  pins take about half of the M4 tracks there.
- The 14 um of rows between the ROB column and the east edge, meant for
  the output registers (142 cells), held 12,416 cells, lane logic among
  them, so that 1,045 nets crossed the ROB column, through its 4.4 um gaps
  or on M6 over it.
- Over the header column only M6 runs horizontally, and the header grids'
  M6 straps left one or two tracks a gcell. The header read data leave the
  west pin edge and cross back over the macro to the lane datapath.

Global placement now sees partial placement blockages at each SRAM pin edge
(5 um deep, reaching 5 um past the macro, 50%) and east of the ROB column
(30%). ``flow/drop_strips.tcl`` removes them before detailed placement,
whose check rejects the fixed taps under any blockage. Trial runs from the
route-5 netlist, judged at global routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over
     - Setup after global route
   * - pin edge strips
     - 6
     - +7.8 ps
   * - the above, clock buffers moved
     - 8
     - +8.4 ps
   * - the above, header M6 at 4.32 um
     - 10, none at the header column
     - +6.5 ps
   * - the above, strips without the reach past the macro ends
     - 9, back at the band gap corners
     - +7.7 ps
   * - the third, placement aiming at 90% of route capacity
     - 36
     - +7.6 ps
   * - the third, strip east of the ROB (route-6)
     - 7, none at the ROB
     - +9.6 ps
   * - route-6, ROB gaps widened to 6.56 um
     - 2
     - +8.2 ps

The first three trials left one to seven edges in front of the ROB. The
strip east of the ROB cleared them: 6,253 cells stand east of the column
and 700 nets cross it. What is left, one track over on each edge, lies in
the band gap beside the calibration tables and north of band 2, and moves
from trial to trial. The wider ROB gaps were not taken, since the ROB had
no overflow without them and that trial's setup after the clock tree read
+0.1 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - drop estimate, specification's SRAM powers, virus, VDD / VSS
     - 12.0 / 11.6 mV (1.91 / 1.84%)
     - 8.8 / 8.5 mV (1.39 / 1.34%)
   * - the same, sustained run
     -
     - 7.6 / 7.8 mV (1.21 / 1.24%)
   * - drop, virus sign-off with the previous limits, VDD / VSS
     - 25.9 / 21.8 mV (4.11 / 3.46%)
     - 21.1 / 20.8 mV (3.35 / 3.30%)
   * - drop, sustained sign-off with the previous limits, VDD / VSS
     - 25.0 / 21.0 mV
     - 20.6 / 20.3 mV (3.26 / 3.23%)
   * - power, virus sign-off (standard cells, SRAMs)
     - 279.1 mW (99.9, 179.3)
     - 277.1 mW (97.8, 179.2)
   * - gcell edges over the adjusted capacity
     - 16
     - 7
   * - detailed routing violations
     - 0
     - 0
   * - setup, final (extracted)
     - +10.8 ps
     - +8.2 ps
   * - hold, final
     - +9.6 ps
     - +8.5 ps
   * - SLVT (``make check-vt-final``)
     - 24.69%
     - 24.89%
   * - standard cells
     - 139,056
     - 138,557
   * - ``clk`` insertion and skew after the tree, slow
     - 314.4 ps, 28.6 ps
     - 341.3 ps, 24.9 ps

The estimate with the sign-off's SRAM powers reads 20.4 / 19.8 mV on
route-6, 3 to 5% under the sign-off's 21.1 / 20.8 mV. Scaled by that, the
drop at the specification's SRAM powers is about 9.1 / 8.9 mV (1.44 /
1.41%), inside the 2.1% aim on both rails. With the previous limits the
worst points are the header SRAMs, which the sign-off takes at 8.3 mW each
in a 6 x 17 um macro. At the specification's SRAM powers the estimate's
worst points are clock buffers in the south edge band at x = 150 to 175 um
on VDD, 32 um and more from the nearest VDD bump, and the south-east corner
on VSS, 60 um from the nearest VSS bump.

Some report lines::

    FAIL  ir  3.3498 % (at most 2.4), 21.1 mV at g_lane[1].u_lane.u_headers.u_sram (141.36, 34.464)
              3.3033 % (at most 2.4), 20.8 mV at g_lane[1].u_lane.u_headers.u_sram (141.36, 33.696)
    PASS  power  277.1 mW on the run test=virus, mode func, corner SS
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    vt_recovery: done, 34493 SLVT cells of 137974 (25.00%), setup slack 8.2 ps
    PASS utilization 66.01% (cells 17693.1 um2, macros 7869.3 um2, core 232.848 x 166.320 um), target 66% +- 1
    PASS SLVT cells 24.89% of standard cells, at most 28%

What failed or was not run
--------------------------

- The limits file that subtracts the kit views' clock power from each SRAM
  does not run: the sign-off's power and ir checks stop with
  ``power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a
  power above zero`` (route-5 runs under those limits, both workloads). The
  route-6 sign-off runs above (``signoff run ... --only power,ir -j 2``)
  therefore used the previous limits file, in the working tree only, which
  adds the specification's SRAM powers to the Liberty power (SRAMs 179 mW),
  as route-5's sign-off did. No valid limits file can take an SRAM below its
  Liberty power (148 mW in all), so the 2.1% aim is shown by the estimate
  alone, and the sign-off's IR check stays failing while the SRAM views
  carry their clock power.
- Global routing still leaves 7 edges one track over. No whole sign-off was
  run on route-6; floorplan, SLVT and placement checks passed.
- Setup after extraction is 2.6 ps under route-5 and hold 1.1 ps, within
  the spread of the trial runs. The clock tree's insertion delay rose by
  27 ps, 13 ps of it with the pin edge strips alone (first trial); the
  skew fell by 3.7 ps.
- Route-6 was rebuilt from the committed scripts after the sign-off runs
  and gave the same final DEF as the one they read.

The maps ``doc/ir_virus.png`` and ``doc/ir_sustained.png`` are drawn by
``make ir-maps`` from the route-6 sign-off runs with the previous limits.
``runs/ir_virus_route-5.png`` is the route-5 virus map with its bump array,
drawn by ``scripts/ir_map.py`` from the route-5 sign-off run.
