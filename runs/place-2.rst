place-2: setup repair after detailed placement
==============================================

place-1 ended detailed placement with only slew and load repair, and missed
the core clock by 295 ps. The place stage now ends with the flow's timing
repair after detailed placement, and the clock tree starts from its result.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Worst clk slack
     - Worst slack, all
     - Total negative slack
     - Worst hold (fast)
   * - place-1, no timing repair
     - synth-1
     - -295.2 ps
     - -421.9 ps
     - -409,351 ps
     - 5.3 ps
   * - place-2, with repair
     - RTL edited after synth-1
     - -10.9 ps
     - -421.4 ps
     - -436.9 ps
     - 3.0 ps
   * - place-3, with repair
     - 155,343 cells
     - +4.4 ps
     - -421.5 ps
     - -421.5 ps
     - 4.4 ps
   * - place-4, with repair
     - 130,119 cells
     - +4.3 ps
     - -421.5 ps
     - -421.5 ps
     - 4.3 ps

In place-2 the repair inserted 8,104 buffers and changed the threshold
flavour of 141,366 cells. In place-3 the SLVT share after repair is 22.6%
of 175,203 cells, under the cap of 28%, and the standard-cell area is
25,607 um2 (73.0% with taps and macros). Its worst paths::

     -421.5  hresetn (input, hclk) -> u_bridge.u_sync_hresetn.sync_stage1      1 cell
       4.4   stub0_data[10] (input, clk) -> u_input.port_stub[10]             1 cell
      16.8   g_lane[1].u_lane.u_solve.square_time_2[0] -> u_solve.time_magnitude[30]   21 cells
      16.9   g_lane[4].u_lane.u_solve.path_sum[1] -> u_solve.time_low[15]              22 cells

place-4, on the latest RTL, has a core of 239.652 x 171.180 um (die
243.972 x 175.500 um), 65.99% at the start and 73.4% with taps after repair,
18.5% SLVT cells, and its worst internal path on ``clk`` at +10.8 ps
(``u_distrib.band_stub_valid`` to a lane's stub queue); the paths at +4.3 ps
are input ports into ``u_input``.

The core clock meets the target of -36 ps at placement; the only failing
path is the ``hresetn`` constraint of place-1. The clock tree, routing and
the hold buffers at the SRAM pins are not run yet, so this slack will move.
The netlist of place-2 was replaced by a later RTL before it was kept, so
its cell counts are missing.
