RTL freeze
==========

The RTL is frozen again at commit b7b30f4, where the last changes to
``rtl/`` meet. It replaces the freeze at 3b0a41d, at which four faults of
function stood in legal traffic, each shown by a directed bench run that
fails on 3b0a41d's RTL and passes on this one (``make bench-directed``, at
six and at three lanes):

- ``queue_drops``: a stub queue could still hold part of crossing N when
  N+2's stubs came, so stubs of legal traffic were dropped (QUEUE_DROPS)
  and fits were wrong. A queue with no live entry now counts as empty, and
  each queue keeps a drain deadline from its crossing's frame end, after
  which it owns the bank port and its head moves every cycle (29c17a0;
  specification, Stub intake and Queue depth).
- ``sustain_35``: a lane fitted each crossing in F + 2 cycles, so F = 35
  fell behind and bx_start was refused. The next crossing's first slot now
  opens in the cycle of the last closing token (29c17a0; specification,
  Reader load and Lane pipeline).
- ``refused_numbering``: a refused bx_start did not advance the crossing
  number, so later crossings came out with the wrong ``out_bx``, and a move
  to the next crossing landed in the one after the refused one. Every
  bx_start while RUN is 1 now sets the number, and a move into a crossing
  that is not a neighbour is lost (d264bf1; interface, Frames and crossings
  and Arbitration).
- ``quick_restart``: after a stop and a restart before the block was idle,
  the last crossing of the first run waited for the new run's first one and
  took its moves. Crossings of two runs are no longer neighbours, and a
  crossing without a next neighbour closes on its own lanes (d264bf1;
  interface, Release).

The bench's twelve sign-off runs and ``moves_latency`` keep their figures:
latency 88 cycles in sustained, 122 in sparse_full and streams, 123, 127 and
128 in ``moves_latency``, 24 fits a crossing. The latency budget measured
step by step (``make latency-steps``) is 69 + 5 + 25 + 18 + 3 = 120 cycles
for the full crossings and 69 + 5 + 27 + 18 + 3 = 122 for the directed
ones, as before.

.. list-table:: First synthesis (make synth, high effort)
   :header-rows: 1

   * - Figure
     - 3b0a41d
     - 29c17a0 (lanes only)
     - b7b30f4
   * - cells
     - 138,590
     - 141,242
     - 143,883
   * - registers
     - 30,296
     - 30,428
     - 30,453
   * - area in the synthesis report
     - 28,858 um2
     - 29,203 um2
     - 29,435 um2

From the first synthesis of b7b30f4 the 66% rule gives a core of
250.992 x 179.280 um and a die of 255.312 x 183.600 um (46,875 um2), from
cells of 21,831.2 um2 and SRAMs of 7,869.3 um2 (floorplan log of the build
of 8b31949). The first layout of this freeze is run release-1.4
(``runs/release-1.4.rst``).

Mutants that survive in the new logic, with the sign-off's ``mutants``
check passing at its thresholds (make test on c462192), and why the bench
does not catch them yet:

- ``live`` stuck at 1 in the vacancy test of a stub queue: the drain
  deadline empties the queue by the same cycle, so no run tells the two
  apart; a run that would need a frame shorter than 35 cycles.
- ``reader_finish`` stuck at 0 where a queue keeps the finished crossing's
  slots: a slot closes only after its frame has ended and with none of its
  stubs queued, so no run leaves a repeat of a closed slot in the queue.
- ``stub_tag == tag_current`` stuck at 0, and ``urgent`` inverted, in the
  write of an open slot's stub: that write needs a reader that waits for
  solver credit while its queue is past the deadline, which no run brings
  about.

Each is listed, not tested: a test for it is still to be written.

Freeze at 3b0a41d
-----------------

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 9ed7a56: the stub queue's entry storage is a packed array. The
  sign-off's ``rtl`` check on the first layout of the frozen RTL ended
  with an error, since it read the unpacked array, written from one gated
  clock an entry, as a memory that no Liberty file holds. Synthesis gives
  the same 140,679 cells, the bench passes, and the ``rtl`` check of
  release 1.0 passes (``runs/release-1.0.rst``).
