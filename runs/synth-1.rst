synth-1: first synthesis of the RTL
===================================

The first complete RTL (``LANES = 6``) was synthesized at the slow corner
against ``constraints/mta_func.sdc``, with registers kept one for one, the
scan-less flops barred and LVT, RVT and SLVT cells allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 6
     - LANES = 3
     - Plan (LANES = 6)
   * - cells
     - 152,078
     - 82,527
     - 80,000
   * - registers
     - 27,416
     - 15,291
     -
   * - standard-cell area (LEF)
     - 22,366 um2
     -
     -
   * - macro area (LEF)
     - 7,869 um2
     -
     - 7,870 um2
   * - SLVT share of cells
     - 17.7%
     -
     - at most 28%

The six lanes cost about 23,200 cells each and the rest of the block about
13,000, so the block is nearly twice the planned size at six lanes. LANES = 3
(82,527 cells) is the value in 3 to 8 that comes nearest 80,000, but the
specification needs six lanes for 24 candidates a crossing, so the
parameter stays at 6 and the lane logic is what has to shrink: each lane is
planned at about 11,000 cells. The count stays under the limits file's cap
of 160,000.

The synthesis estimate misses the clock by 243 ps. Its worst paths:

- ``hresetn`` to ``u_bridge.u_sync_hresetn.sync_stage1``, -432 ps: the
  port's 1,100 ps input delay on ``hclk`` falls under the 712.7 ps bound of
  the bridge crossing (see place-1);
- ``u_solve.path_sum`` to ``u_solve.time_low`` and ``cross_low``, about
  -320 ps: a 25 by 10 bit signed product in one cycle;
- ``u_reader.tag_current`` to ``u_reader.header_valid``, -309 ps.

Later RTL gave 155,343 cells (place-3) and then 130,119 cells with 26,118
registers (place-4), still 1.6 times the plan.

The lane was then reworked for area: the solver's six products share one set
of multipliers over the candidate's eight cycles, and the accumulator keeps
its carry-save sums, which the solver resolves in its first pass. At 1e1b56c
the block synthesizes to 121,796 cells with 23,831 registers, about 18,000
cells a lane.

LANES stays at 6. At 121,796 cells, LANES = 4 (about 85,000 cells) would
come nearest 80,000, but four lanes fit 16 candidates a crossing, two thirds
of the specification's throughput goal of 24 fits a crossing; the count stays
within the limits file's cap of 160,000 synthesized cells. Six lanes keep 28
SRAMs (18 of 256x32, 6 of 32x46, 4 of 64x64).
