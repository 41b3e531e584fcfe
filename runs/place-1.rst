place-1: first floorplan and placement
======================================

The netlist of synth-1 was floorplanned and placed with scan flops, the nine
clock gates of the RTL, 5% derates and 20 ps setup uncertainty, and timed at
the slow corner with placement parasitics and ideal clocks.

Outline: die 257.580 x 185.220 um, core 253.260 x 180.900 um (670 rows),
aspect 1.400:1, starting utilization 66.00% (22,366 um2 of cells and
7,869 um2 of macros). After placement and repair of slew and load the
utilization with taps is 74.1%. 27,409 flops became scan flops, one flop
with an asynchronous reset got a scan multiplexer, and six synchronizer first
stages stayed plain. Global placement ended at an overflow of 0.0997.

The floorplan check failed on the first try: rounding the top band onto the
rows left the upper banks, tables and header 13.89 um below the north edge,
where the rule allows flush or 14 um. The band pitch is now a whole number of
rows, and the check passes.

Worst setup paths (slow corner, before timing repair)::

    -421.9  hresetn (input, hclk) -> u_bridge.u_sync_hresetn.sync_stage1    1 cell
    -295.2  g_lane[0].u_lane.u_stub_queue.stage_data[38] -> g_lane[0].u_lane.ev_dup_stubs[0]   16 cells
    -203.4  g_lane[3].u_lane.u_solve.square_time_2[1] -> u_solve.time_magnitude[53]           23 cells
    -197.1  g_lane[5].u_lane.u_solve.determinant[2] -> u_solve.time_overflow                   27 cells
    -193.5  g_lane[3].u_lane.u_solve.cross_sum[18] -> u_solve.cross_low[41]                    21 cells

The stub-queue path runs from the bank write address through the lane's
512 hit bits to the duplicate-stub count in one cycle; the solver paths are
whole products and magnitudes in one cycle. These are for the RTL.

The ``hresetn`` path is a constraint: the port has a 1,100 ps input delay on
``hclk``, and the bridge bound of 712.7 ps from ``hclk`` to ``clk`` then
covers it too. It needs a bound of its own from the port.
