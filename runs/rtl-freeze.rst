RTL freeze
==========

The RTL is frozen again at commit 3b0a41d, the last commit that changed
``rtl/``. It replaces the freeze at e011f37 (with the packed queue storage of
9ed7a56), which left the latency with a moved last result at 130 cycles
(design review R25).

Two changes lie between the two freezes:

- The ROB bypass (ed12c16, first written as f9c0189): a result handed over
  for the region being released, while all its written entries are read and
  nothing for it waits in the collector, goes straight to the ROB's output
  stage (design review R25). The bench's ``moves_latency`` run reads 123,
  127 and 128 cycles in its three shapes (124, 129 and 130 before).
- The carry-save accumulator (3b0a41d): the products ``w t``, ``w L L``
  and ``w L t`` enter the carry-save sums as partial products through
  carry-save trees, with no carry-propagate adder in the loop
  (specification, Lane pipeline). With the bypass alone, the routed layout
  missed setup by 7.6 ps at best, on paths through the ``w L t`` product
  into the cross sums (``runs/route-9.rst``). Same registers and cycle
  counts.

The bench loses no stub of legal traffic in any run. The latency reads 88
cycles in sustained, 122 in sparse_full and in streams, and 123, 127 and 128
in ``moves_latency`` (``make latency-moves``).

.. list-table:: First synthesis of each freeze (make synth)
   :header-rows: 1

   * - Figure
     - 1104bc5
     - e011f37
     - 3b0a41d
   * - cells
     - 119,285
     - 140,679
     - 138,590
   * - registers
     - 23,831
     - 30,167
     - 30,296
   * - area in the synthesis report
     - 25,297 um2
     - 28,765 um2
     - 28,858 um2

The synthesis of 3b0a41d runs at high effort (``tools/README.rst``); the
freezes before it were synthesized at medium effort. The registers grow by
129 with the bypass (its output-stage words).

Outline from the 66% rule
-------------------------

The floorplan sizes the core so that the synthesized cells, their scan
flops and the SRAMs fill 66% of it at an aspect of 1.4, with the core
2.16 um inside the die on every side. From the first synthesis of 3b0a41d
(the floorplan log of run release-1.2: cells 21,254.8 um2, SRAMs
7,869.3 um2):

.. list-table::
   :header-rows: 1

   * - Figure
     - e011f37
     - 3b0a41d
   * - core
     - 248.346 x 177.120 um
     - 248.400 x 177.660 um
   * - die
     - 252.666 x 181.440 um
     - 252.720 x 181.980 um
   * - die area
     - 45,844 um2
     - 45,990 um2

From here on, a change to ``rtl/`` needs a reason from a report, a review or
a failing test. The commit message names that reason, and the run that
follows the change gets a record here that says what it fixed and what it
cost.

What stands open at this freeze and was left in the RTL on purpose:

- The latency with a moved last result is 128 cycles, on the budget with no
  margin; the other bench runs have 6 cycles of margin or more.
- The block is 16% larger than at the first freeze. Most of it is the
  second stub queue of each lane, which the two-frame burst needs.

Changes after the freeze at e011f37
-----------------------------------

- 9ed7a56: the stub queue's entry storage is a packed array. The
  sign-off's ``rtl`` check on the first layout of the frozen RTL ended
  with an error, since it read the unpacked array, written from one gated
  clock an entry, as a memory that no Liberty file holds. Synthesis gives
  the same 140,679 cells, the bench passes, and the ``rtl`` check of
  release 1.0 passes (``runs/release-1.0.rst``).
