RTL freeze
==========

The RTL is frozen again at commit c76cab0. It replaces the freeze at
2ec5f2d, on which a lane at F = 35 whose legal traffic had repeated stubs
fell behind and had ``bx_start`` refused. A repeat cost cycles that F,
counted on distinct stations, does not count: the direct feed offered it
and the reader issued it as a token without a word, a repeat of a slot
still to open left the queue head only as a bank-port write, and the drain
deadline counted queued repeats as live entries. The mend is in f0df0cf
and c76cab0 (specification, Repeated stations, Stub intake, Queue depth,
Reader load and Lane pipeline; design review R31 to R35):

- the intake keeps a 64-bit set of the slots and stations that the open
  frame has brought to the lane and takes a repeat into its queue as an
  entry that is never live, so the feed, the head and the deadline never
  spend a cycle on it; ``DUP_STUBS`` counts it at the intake;
- the reader's repeat tests and the queue's drop of stubs of closed slots
  are removed, since every bank write and every issued stub is now a new
  station;
- c76cab0 writes the set from registers a cycle late, which takes its 64
  loads off the take signals of the entries' clock gates, and forms the
  reader's done test for a finish and for none, so that the issue logic
  no longer leads to ``done_pulse``. The layout of f0df0cf had missed
  setup by 6.0 ps there, on lane 0's path from the open slot through the
  direct feed's match and the finish (table below).

The bench's ``repeats_written`` run (5a4d07f), lane 2 at F = 35 with four
repeats in the frame's last cycle, refuses 10 of 61 ``bx_start`` on
2ec5f2d at six and three lanes and none on c76cab0 (``DUP_STUBS`` 240).
``sustain_repeats`` refused 22 of 151 at six lanes and 24 at three on
2ec5f2d and refuses none now (seed 1, ``DUP_STUBS`` 1794 at six lanes).
Both are directed runs in CI now, and ``make sustain-sweep`` runs
``sustain_repeats`` beside ``sustain_gaps``: 64 of 64 runs pass for each
on c76cab0, with worst crossings of 97 and 98 cycles. All 22 directed runs
and the sign-off's bench (17 of 17) pass. ``make latency-sweep`` passes 400
of 400 runs with a worst crossing of 128 cycles, as before. A proof from
reset with the equivalence checker finds the reader of c76cab0 equal to
that of f0df0cf, and fails on a copy with a wrong first-issue mark.

.. list-table:: First synthesis (make synth, high effort)
   :header-rows: 1

   * - Figure
     - 2ec5f2d
     - f0df0cf
     - c76cab0
   * - cells
     - 151,788
     - 149,946
     - 152,343
   * - registers
     - 31,317
     - 31,497
     - 31,785
   * - worst slack estimate
     - not kept
     - -296.6 ps (intake to queue entry)
     - -273.4 ps (solver)
   * - cell area in the floorplan log
     - 22,817.0 um2
     - 22,558.2 um2
     - 22,935.3 um2

.. list-table:: Layout of f0df0cf (make gds, stopped at check-routed)
   :header-rows: 1

   * - Stage
     - Setup
     - Note
   * - placement
     - -32.6 ps
     - TNS -3,164.7 ps
   * - global routing
     - -20.8 ps
     - 12 tracks over on 12 gcell edges before the repair
   * - after the routed repair
     - -6.0 ps
     - one endpoint, lane 0 ``done_pulse``; hold +9.5 ps

From the first synthesis of c76cab0 the 66% rule gives a core of
255.744 x 182.520 um (676 rows) and a die of 260.064 x 186.840 um, one row
higher than at 2ec5f2d, so the bump list and the pin order change again.
The first layout of this freeze is run release-1.7
(``runs/release-1.7.rst``).

Freeze at 2ec5f2d
-----------------

The freeze at 2ec5f2d replaced the one at 6265bd2, on which a lane at F = 35 could fall behind and have ``bx_start``
refused. At F = 35 a reader that starts a crossing at its frame end works
35 cycles, one more than the stub queue's drain deadline of 34. The queue
kept stubs of slots still to open for the direct feed while the bank port
was idle, so they were still queued when the deadline came. They then took
the port from the reader's reads of stored stubs and had to be read back
after the frame, into the writes of the bank's next crossing. The mend is
in 5bcd312 and 2ec5f2d (specification, Stub intake, Queue depth and Reader
load):

- the head writes in every cycle in which the reader leaves the bank port
  idle, after the frame end as well;
- the drain deadline compares the live entries with the cycles left,
  without the cycle of margin that it kept before. The margin covered a
  head that rests on an entry that the reader emptied in the same cycle,
  but the head rests there only after a cycle in which two entries left.
  5bcd312 still added the cycle while the head rested on an emptied entry;
  since the deadline acts only through a live head, 2ec5f2d drops that
  term, with the same behaviour.

The bench's ``sustain_gaps`` run (e9b99ce) fails on 6265bd2 and passes on
2ec5f2d, at six and at three lanes (``make bench-directed``). Its written
part, one lane at F = 35 with a candidate without stubs and the headers in
the frame's last two cycles, read ``OVERRUNS`` 13 after 60 frames before;
its drawn part, every lane at F = 35 in three shapes with headers anywhere,
late or in the last two cycles, fell behind in every seed from 1 to 16 at
both sizes. With the first change alone, seeds 3 and 12 at six lanes and
14 at three still fell behind: the reader lost its last stored read of a
slot to the deadline's margin cycle when it fitted the last slot from
queued stubs alone. ``make sustain-sweep`` runs seeds 1 to 32 at both
sizes; seeds 1 to 100 passed on 5bcd312, 200 of 200 runs, and seeds 1 to
32 on 2ec5f2d, 64 of 64.

The latency figures of the freeze at 6265bd2 stand on 5bcd312 and
2ec5f2d:
``drain_wait`` 127 cycles, ``make latency-sweep`` 400 of 400 runs with a
worst crossing of 128, ``moves_latency`` 123, 127 and 128, and the latency
budget by step 120 and 122 cycles, with no cycle past a drain deadline in
that run. All 18 directed runs pass.

.. list-table:: First synthesis (make synth, high effort)
   :header-rows: 1

   * - Figure
     - 6265bd2
     - 5bcd312
     - 2ec5f2d
   * - cells
     - 153,973
     - 153,722
     - 151,788
   * - registers
     - 31,317
     - 31,317
     - 31,317
   * - cell area in the floorplan log
     - 22,980.1 um2
     - 22,969.8 um2
     - 22,817.0 um2

From the first synthesis of 2ec5f2d the 66% rule gives a core of
255.096 x 182.250 um (675 rows) and a die of 259.416 x 186.570 um, two
rows lower than at 6265bd2, so the bump list and the pin order change. The first layout of this freeze is run release-1.6
(``runs/release-1.6.rst``).

Open at this freeze: a repeated stub that reaches the reader by the direct
feed takes an issue cycle that ``F`` does not count, so a lane at F = 35
whose traffic has repeats falls behind. The bench's ``sustain_repeats``
run (3262e55), the drawn crossings of ``sustain_gaps`` filled to 32 stubs a
lane with repeats and stubs without a candidate, refuses 22 of 151
``bx_start`` at six lanes and 24 at three; with stubs without a candidate
alone it refuses none. It is listed in ``signoff/pending``.

Freeze at 6265bd2
-----------------

The freeze at 6265bd2 replaced the one at b7b30f4, on which a lane whose crossing N+1 came late in its frame could
wait for its own stub queue: the queue counted emptied entries as work,
stored stubs of slots still to open and read them back, and so reached its
drain deadline while the reader still had stored stubs to read. Crossing N
then took up to 134 cycles from its last input to its ``out_last``. The
mend is in a1a3223 and, for timing, 6265bd2 (specification, Stub intake,
Bank port, Queue depth, Lane pipeline and Latency budget; run record
synth-4):

- the head moves past every emptied entry to the next live one, and the
  drain deadline compares the live entries, with one cycle of margin, to
  the cycles left;
- the reader feeds queued stubs of the open slot before it reads stored
  ones;
- after the frame end a stub of a slot still to open waits for the direct
  feed, and a stub without a header leaves without a bank write.

Two directed bench runs fail on b7b30f4's RTL and pass on 6265bd2, at six
and at three lanes (``make bench-directed``): ``drain_wait`` (129 to 134
cycles before, 127 now, in its written placements, its drawn ones and five
typed worst shapes) and ``latency_random`` (up to 133 cycles before). ``make
latency-sweep`` runs ``latency_random`` with seeds 1 to 200 at both sizes:
9 of the first 20 runs fail on b7b30f4's RTL, and all 400 pass on 6265bd2
with a worst crossing of 128 cycles.

The freeze at b7b30f4 mended four faults of function,
each shown by a directed run that fails on 3b0a41d's RTL: ``queue_drops``
(stubs of legal traffic dropped), ``sustain_35`` (a lane fitted each
crossing in F + 2 cycles), ``refused_numbering`` (crossing numbers after a
refused bx_start) and ``quick_restart`` (moves between two runs). These
runs still pass.

The bench's twelve sign-off runs and ``moves_latency`` keep their figures
on 6265bd2: latency 88 cycles in sustained and 122 in sparse_full and
streams, 24 fits a crossing (``signoff run --only lock,design,bench``), and
123, 127 and 128 in ``moves_latency``. The latency budget measured step by
step (``make latency-steps``) is 69 + 5 + 25 + 18 + 3 = 120 cycles for the
full crossings and 69 + 5 + 27 + 18 + 3 = 122 for the directed ones, as
before, and no queue reaches its drain deadline in that run.

.. list-table:: First synthesis (make synth, high effort)
   :header-rows: 1

   * - Figure
     - b7b30f4
     - 6265bd2
   * - cells
     - 143,883
     - 153,973
   * - registers
     - 30,453
     - 31,317
   * - area in the synthesis report
     - 29,435 um2
     - 30,584 um2
   * - worst slack estimate
     - -320 ps
     - -319 ps

From the first synthesis of 6265bd2 the 66% rule gives a core of
255.690 x 182.790 um and a die of 260.010 x 187.110 um (48,651 um2), from
cells of 22,980.1 um2 and SRAMs of 7,869.3 um2 (floorplan log of the build
of 6265bd2). The first layout of this freeze is run release-1.5
(``runs/release-1.5.rst``).

Freeze at b7b30f4
-----------------

The bench's twelve sign-off runs and ``moves_latency`` kept their figures:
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
of 8b31949). The first layout of that freeze is run release-1.4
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
