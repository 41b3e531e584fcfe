Tadcaster-MTA interface
=======================

This note specifies what is seen at the ports and registers of ``mta``. It is
written to verify from: every field, reset value and outcome that a testbench
or a model needs is given here once. The plan of the block, its floorplan and
clocking are in the specification (Tadcaster-MTA specification).

All figures are for the default ``LANES = 6``. Where a figure follows from
``LANES`` the rule is given too.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk``
     - 0.7127 ns (1.4031 GHz, 35 cycles a crossing)
     - core: streams, lanes, ROB, registers, MBIST
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - scan shift; replaces both clocks while ``test_mode`` is 1

``rst_n`` resets the core. It is asserted asynchronously and released
through a two-stage synchronizer, so the core leaves reset on the second
rising ``clk`` edge after ``rst_n`` rises. ``hresetn`` is synchronous to
``hclk``, as AHB-Lite defines it, and resets the AHB side directly.

Ports
-----

Inputs are on the west edge, outputs on the east edge, AHB and test ports on
the north edge. Bit 0 of a two-word bus is word 0, in the low half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - core clock and reset (active low)
   * - ``bx_start``
     - in
     - 1
     - clk
     - first cycle of a crossing frame on all four input streams
   * - ``bx_bc0``
     - in
     - 1
     - clk
     - with ``bx_start``: this crossing is number 0 of the orbit
   * - ``cand_valid``, ``cand_data``
     - in
     - 2, 96
     - clk
     - two 48-bit candidates a cycle, valid only
   * - ``stub0_valid``, ``stub0_data``
     - in
     - 2, 80
     - clk
     - subsystem 0: two 40-bit stubs a cycle, valid only
   * - ``stub1_valid``, ``stub1_data``
     - in
     - 2, 80
     - clk
     - subsystem 1
   * - ``stub2_valid``, ``stub2_data``
     - in
     - 2, 80
     - clk
     - subsystem 2
   * - ``out_valid``, ``out_data``
     - out
     - 2, 128
     - clk
     - two 64-bit result words a cycle
   * - ``out_last``, ``out_bx``
     - out
     - 1, 12
     - clk
     - closes crossing ``out_bx``
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - AHB clock and reset (active low)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1, 1, 1
     -
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - 16 chains; ``scan_out`` is tied low in the RTL and connected when
       the chains are stitched

In functional mode ``test_mode`` and ``scan_en`` are 0.

Words
-----

Candidate word, 48 bits, on ``cand_data[47:0]`` (word 0) and
``cand_data[95:48]`` (word 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 4:0
     - ``index``
     - 0 to 31, unique in a crossing
   * - 13:5
     - ``pt``
     -
   * - 22:14
     - ``eta``
     -
   * - 32:23
     - ``phi``
     -
   * - 33
     - ``charge``
     -
   * - 37:34
     - ``quality``
     -
   * - 47:38
     - reserved
     - ignored

Bits 37:5 are the 33 track parameters. They are carried to the result word
unchanged.

Stub word, 40 bits, on ``stubN_data[39:0]`` (word 0) and
``stubN_data[79:40]`` (word 1). Subsystem ``N`` is the stream number.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 4:0
     - ``index``
     - candidate index
   * - 8:5
     - ``station``
     - 0 to 15, one code space over the three subsystems
   * - 16:9
     - ``chamber``
     - calibration table address
   * - 19:17
     - ``quality``
     - selects the weight
   * - 35:20
     - ``time``
     - signed, 1/16 ns
   * - 39:36
     - reserved
     - ignored

Calibration word, 32 bits, one per chamber and subsystem:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 15:0
     - ``offset``
     - signed, 1/16 ns, added to the stub time
   * - 31:16
     - ``path``
     - unsigned, path length as light travel time, 1/16 ns

Result word, 64 bits, on ``out_data[63:0]`` (word 0) and
``out_data[127:64]`` (word 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 32:0
     - ``track``
     - candidate bits 37:5
   * - 44:33
     - ``t0``
     - signed, 1/16 ns, relative to the crossing the candidate arrived in
   * - 56:45
     - ``inv_beta``
     - signed, 1/256 (so 256 is 1/beta = 1)
   * - 60:57
     - ``stubs``
     - stubs with a non-zero weight, saturated at 15
   * - 62:61
     - ``outcome``
     - 0 kept, 1 moved to the next crossing, 2 moved to the previous
       crossing
   * - 63
     - ``slow``
     - ``inv_beta`` above ``BETA_SLOW``

A result word is released under the crossing it was kept in or moved to.

Frames and crossings
--------------------

A crossing is one frame, opened by ``bx_start``. Every word of crossing N
arrives inside frame N, which is the cycle of ``bx_start`` and the 34 cycles
after it. ``bx_start`` is accepted when the core is out of reset,
``CTRL.RUN`` is 1 and the ROB region of the next tag has been released.
Each accepted ``bx_start``:

- ends the frame that is open, if any;
- advances the 3-bit tag, which only a core reset clears (the first frame
  after reset has tag 0), so the tags of accepted frames are consecutive.

Every ``bx_start`` that comes while ``CTRL.RUN`` is 1, accepted or refused,
sets the 12-bit crossing number to 0 if ``bx_bc0`` is 1, else to the
previous number plus 1, from 3563 back to 0. A ``bx_start`` while ``RUN`` is
0 changes nothing. The number is 0 after reset, so a first frame without
``bx_bc0`` is crossing 1. The crossing number is stored with its tag and
given out as ``out_bx``, so every crossing is released under the number of
the bunch crossing it was sent in, also after a refused frame and across the
orbit wrap.

Two crossings are neighbours when they were accepted one after the other in
one run with no refused ``bx_start`` between them. A run ends when
``CTRL.RUN`` is cleared. The next crossing accepted after ``RUN`` is set
again starts a new run, even if the block never went idle.

Stream words are taken only inside an open frame. A frame closes after its
35th cycle, or earlier at the next accepted ``bx_start``. Clearing
``CTRL.RUN`` does not close it, and the frame takes its words to its end.
Words outside an
open frame are ignored and counted (``OUTSIDE``). A ``bx_start`` that ends a
frame before its 35th cycle counts as ``FRAME_ERRORS``; so does a frame that
closes after 35 cycles while ``CTRL.RUN`` is 1 with no ``bx_start`` in the
next cycle. A ``bx_start`` that is not accepted because its region is not
yet released counts as ``OVERRUNS``, and its frame is ignored as a whole. A
refused ``bx_start`` does not end a frame that is still open, which takes
the words until its 35th cycle.

Candidate index ``k`` goes to lane ``k mod LANES``, slot ``k div LANES``. A
lane has four slots, so indices from ``4 x LANES`` (24) up are dropped and
counted (``INDEX_DROPS``), both candidates and stubs.

Calibration and weights
-----------------------

For a stub of subsystem ``s`` and chamber ``c``, the table word ``T`` of
``s`` at ``c`` gives:

- time ``t = sat16(time + T.offset)``, where ``sat16`` saturates to
  -32768 .. 32767;
- path length ``L = min(T.path, 2047)``, 11 bits;
- weight ``w``, the nibble ``quality`` of register ``WEIGHTs``.

The lane stores ``{0, w[3:0], L[10:0], t[15:0]}`` as the 32-bit bank word.

Fit
---

A candidate is fitted from every stub of its crossing, index and station
(at most 16). For the stubs ``i`` the lane forms, exactly and in two's
complement:

- ``S_w = sum w``, ``S_L = sum w L``, ``S_t = sum w t``,
  ``S_LL = sum w L L``, ``S_Lt = sum w L t``;
- ``n`` = the number of stubs with ``w > 0``;
- ``D = S_w S_LL - S_L S_L``;
- ``N_t = S_LL S_t - S_L S_Lt`` and ``N_b = S_w S_Lt - S_L S_t``.

If ``n >= 2`` and ``D > 0``:

- ``t0 = sat12(trunc(N_t / D))``;
- ``inv_beta = sat12(trunc(256 N_b / D))``;

where ``trunc`` rounds toward zero and ``sat12`` saturates to
-2048 .. 2047. Otherwise the fit is degenerate and the candidate is
vetoed; ``t0`` and ``inv_beta`` are then not given out.

Arbitration
-----------

With ``a = |t0|`` and the threshold registers below, in this order:

1. vetoed if the fit is degenerate, if ``a > T0_MOVE``, if
   ``inv_beta < BETA_MIN`` or if ``inv_beta > BETA_MAX``;
2. kept if ``a <= T0_KEEP``;
3. moved to the next crossing (N+1) if ``t0 > 0``, else to the previous one
   (N-1).

``slow`` is ``inv_beta > BETA_SLOW``. The comparisons are signed, with the
registers taken as non-negative. A move is vetoed as a lost move when the
crossing it goes to is not a neighbour of the candidate's own crossing or
its region is not open. Moves into a refused crossing, into the crossing
before the first of a run and into the one after the last of a run are
therefore lost. Vetoed candidates are counted (``VETOES``, and also
``LOST_MOVES`` for those) and never released.

With the reset values, a candidate is kept for ``|t0|`` up to 12.44 ns and
moved for up to 37.38 ns, one and a half crossings.

Release
-------

Each crossing's results go out in crossing order, two words a cycle where two
are ready. ``out_last`` closes crossing ``out_bx``. The crossing's words are
those with ``out_valid`` set since the previous ``out_last``, including the
cycle of ``out_last`` itself. ``out_last`` may come alone, with
``out_valid`` 0, and it does so for an empty crossing. ``out_valid`` is
``2'b01`` when one word goes out; ``2'b10`` never occurs. ``out_data`` is
undefined where its valid bit is 0, and ``out_bx`` where ``out_last`` is 0.

Crossing N is closed once every result of its next neighbour N+1 has been
written into the ROB, since moves into N come only from its neighbours. A
crossing that has no next neighbour, because the next ``bx_start`` was
refused or ``CTRL.RUN`` was cleared after the crossing was accepted, closes
once its own results are written, without waiting for a later crossing.

The order of words inside a crossing is free. A scoreboard compares each
crossing as a set of words.

Legal traffic
-------------

Traffic is legal when every frame lasts 35 cycles, each lane gets at most
four candidates and 32 stubs a crossing (stubs without a candidate and
repeated stubs included), and each stream sends its stubs in candidate-index
order, in any cycles of the frame. No stub of legal traffic in a taken frame
is lost. A stream out of index order loses nothing either, because a lane
closes no slot before the frame has ended; it only falls outside the latency
limit.

A lane's fit time for a crossing is ``F``, the sum over its candidates of
``max(8, n)``, where ``n`` is the number of the candidate's stubs (distinct
stations). Legal traffic can reach ``F = 48``. A lane sustains ``F = 35``;
with more it falls behind, and once eight crossings are waiting for release
the next ``bx_start`` is refused and counted (``OVERRUNS``, and the words of
the refused frame in ``OUTSIDE``).

Latency
-------

The latency of a crossing is counted in ``clk`` cycles from the cycle of its
last input word (a candidate or a stub that is taken, or ``bx_start`` for a
crossing with none) to the cycle of its ``out_last``. Traffic is without
contention when it is legal, no counter other than ``CANDIDATES``,
``STUBS``, ``VETOES``, ``MOVES``, ``SLOW``, ``LOST_MOVES`` and ``RESULTS``
moves, and ``F <= 32`` in every lane for every crossing. Without
contention the latency is at most 128 cycles (the specification's budget),
also where a lane's last result moves into the crossing before: such a
result goes straight to the output stage and takes no longer than a kept
one (Tadcaster-MTA design review, R25).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two stubs with one index and station in one frame
     - the first to arrive is fitted and the later one is not; within one
       cycle the order is stream 0 word 0, stream 0 word 1, stream 1 word 0
       and so on. ``DUP_STUBS`` counts one for each stub beyond the first
   * - two candidates with one index in one frame
     - the later one replaces the earlier one's header, ``DUP_CANDS``
       counts it; in one cycle word 1 is kept
   * - both candidates of a cycle in one lane
     - both are taken; the lane's header queue holds five entries, which
       covers two frames' bursts of four slots
   * - stub for a lane whose queue of that bank still holds a crossing two
       frames older, or is full (30 stubs)
     - dropped and counted (``QUEUE_DROPS``) only, so a later copy of it
       is fitted as the first; only frames shorter than 35 cycles lead to it
   * - stub of a stream out of candidate-index order
     - taken and fitted like any other; the crossing is outside the latency
       limit
   * - stub for a bank that the reader is reading
     - both go on; the queue waits for the port or the reader does, and no
       stub is lost
   * - stub whose candidate never comes
     - written to the bank, never read, and counted only in ``STUBS``; its
       hit bit is cleared when the frame of its tag opens again
   * - candidate without stubs, or with one weighted stub
     - fitted as degenerate and vetoed
   * - ROB region full (32 results)
     - the arriving result is dropped and counted (``ROB_DROPS``)
   * - a kept and a moved result on one ROB SRAM in one cycle
     - one waits a cycle; both are written
   * - table or MBIST access while running
     - ERROR response, nothing written or started
   * - AHB access while the core is in reset
     - ERROR response

Resets alone
------------

A core reset (``rst_n``) clears the core's control state: frame and tag,
crossing number, queues, hit bits, lane pipelines, ROB regions, counters and
all registers (to their reset values, so ``CTRL.RUN`` is 0). Stub banks,
headers, the ROB and the calibration tables keep their contents, which are
not read until written again. ``out_valid`` and ``out_last`` are 0 from the
first ``clk`` edge of the reset. Streams are ignored while the core is in
reset and until the first accepted ``bx_start`` after it; with ``CTRL.RUN``
at 0 that is after software sets ``RUN``. The AHB side sees the core reset
and the core's answers through two-stage synchronizers. Every transfer that
needs the core and whose address phase comes after ``rst_n`` falls ends in
ERROR, until one to three ``hclk`` cycles after the core leaves reset. A
transfer in flight when ``rst_n`` falls ends in ERROR, or OKAY if the core
had already answered it. A register write in flight may or may not have been
done, depending on where the reset meets it, so software writes it again
after a core reset.

An AHB reset (``hresetn``) clears the AHB slave and the ``hclk`` half of the
bridge. ``hreadyout`` is 1 during reset. The core half returns to idle when
it sees the reset through its synchronizer, and drops a read result that was
not taken; a register write that had already reached the core side is done.
The core keeps running. A transfer in the first ``hclk`` cycle after
``hresetn`` rises is taken as usual.

AHB-Lite slave
--------------

Only word transfers are served. Every transfer that is taken waits while the
bridge carries it to the core and back (``hreadyout`` low), then ends OKAY or
with the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait
OKAY. ERROR is given for: an address outside the map, ``hsize`` other than
word, a write to a read-only register, a table or MBIST access while the
block is not stopped, and any transfer while the core is in reset.
``hburst`` and ``hprot`` are ignored. ``haddr[31:16]`` is ignored, so the map
repeats every 64 KiB. A read that ends in ERROR returns zero.

The block is stopped when ``CTRL.RUN`` is 0 and ``STATUS.IDLE`` is 1.

Registers
---------

Word addresses, in bytes from the block's base.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D544100 + LANES
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``; bit 1 ``MBIST_START`` (write 1, reads 0); bit 2
       ``CLEAR`` (write 1 clears every counter, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x2
     - bit 0 ``RUN``; bit 1 ``IDLE``; bit 2 ``MBIST_BUSY``; bit 3
       ``MBIST_DONE``; bit 4 ``MBIST_PASS``
   * - 0x00C
     - ``MBIST_FAIL0``
     - RO
     - 0
     - fail bits 31:0
   * - 0x010
     - ``MBIST_FAIL1``
     - RO
     - 0
     - fail bits 63:32
   * - 0x014
     - ``WEIGHT0``
     - RW
     - 0xFDB97530
     - nibble q is the weight of quality q, subsystem 0
   * - 0x018
     - ``WEIGHT1``
     - RW
     - 0xFDB97530
     - subsystem 1
   * - 0x01C
     - ``WEIGHT2``
     - RW
     - 0xFDB97530
     - subsystem 2
   * - 0x020
     - ``T0_KEEP``
     - RW
     - 199
     - bits 10:0, 1/16 ns
   * - 0x024
     - ``T0_MOVE``
     - RW
     - 598
     - bits 10:0, 1/16 ns
   * - 0x028
     - ``BETA_MIN``
     - RW
     - 192
     - bits 11:0, 1/256
   * - 0x02C
     - ``BETA_MAX``
     - RW
     - 1024
     - bits 11:0, 1/256
   * - 0x030
     - ``BETA_SLOW``
     - RW
     - 282
     - bits 11:0, 1/256
   * - 0x040 + 4i
     - counter i
     - RO
     - 0
     - bits 15:0, saturating; see below
   * - 0x1000 + 0x400 s + 4c
     - calibration table of subsystem s, chamber c
     - RW, stopped only
     - none
     - a write goes to both copies; a read returns copy 0

Unused register bits read 0 and ignore writes. ``STATUS.IDLE`` is 1 when
``RUN`` is 0 and every frame, queue, lane, ROB region and output of the run
has finished.

A ``WEIGHTs`` write applies to the stubs that arrive from one cycle on, which
lies between the write's address phase and its response. A threshold write
applies in every lane at once to the candidates judged from one cycle on,
which lies between the write's address phase and its response. A candidate
is judged between its frame's end and its crossing's ``out_last``.

``MBIST_START`` is taken only when the block is stopped; otherwise the write
ends in ERROR. While MBIST runs, ``IDLE`` stays 1 and the block counts as
stopped, but ``RUN`` can't be set (the write ends in ERROR). A table read or
write then ends OKAY but does not reach the table, since the test
multiplexers hold the SRAMs, so a write made during the test is lost. A
second ``MBIST_START`` starts the test again, and ``CLEAR`` and a ``CTRL``
write with ``RUN`` at 0 act as usual.

Counters, each 16 bits, saturating at 0xFFFF, cleared by reset and
``CTRL.CLEAR``. A counter adds every event of a cycle.

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``CANDIDATES``
     - candidates taken into a lane, repeats included
   * - 1
     - ``STUBS``
     - stubs taken into a lane queue, repeats and stubs without a candidate
       included
   * - 2
     - ``INDEX_DROPS``
     - candidates and stubs with index ``4 x LANES`` or more
   * - 3
     - ``QUEUE_DROPS``
     - stubs dropped by a lane's intake (see Where requests meet)
   * - 4
     - ``DUP_STUBS``
     - stubs beyond the first with the same index and station, which are
       not fitted
   * - 5
     - ``DUP_CANDS``
     - candidates that replaced one with the same index
   * - 6
     - ``HEADER_DROPS``
     - candidates lost to a full header queue
   * - 7
     - ``VETOES``
     - vetoed candidates, lost moves included
   * - 8
     - ``MOVES``
     - move decisions of the lanes, lost moves included
   * - 9
     - ``SLOW``
     - released candidates flagged slow
   * - 10
     - ``LOST_MOVES``
     - moves into a crossing that is not a neighbour (see Arbitration)
   * - 11
     - ``ROB_DROPS``
     - results lost to a full ROB region
   * - 12
     - ``FRAME_ERRORS``
     - early, late or missing ``bx_start``
   * - 13
     - ``OVERRUNS``
     - ``bx_start`` refused because its region was not released
   * - 14
     - ``OUTSIDE``
     - valid stream words outside an open frame
   * - 15
     - ``RESULTS``
     - result words released

MBIST
-----

Writing ``CTRL.MBIST_START`` while stopped runs March C- over every SRAM at
once: write 0; up (read 0, write 1); up (read 1, write 0); down (read 0,
write 1); down (read 1, write 0); read 0. All SRAMs step through one address
counter of 256 words and a memory takes part only at addresses below its
depth. ``STATUS.MBIST_BUSY`` is 1 while it runs; ``MBIST_DONE`` and the fail
bits hold until the next start or reset. The test overwrites every SRAM, so
the calibration tables must be loaded again afterwards.

Fail bit order:

.. list-table::
   :header-rows: 1

   * - Bits
     - SRAM
   * - 5:0
     - calibration table of subsystem ``s``, copy ``k``, at bit ``2s + k``
   * - 6 + 2 LANES - 1 : 6
     - stub bank ``b`` of lane ``l`` at bit ``6 + 2l + b``
   * - 6 + 3 LANES - 1 : 6 + 2 LANES
     - header SRAM of lane ``l``
   * - 10 + 3 LANES - 1 : 6 + 3 LANES
     - ROB SRAM 0 to 3

At six lanes these are bits 5:0, 17:6, 23:18 and 27:24.

Test
----

``test_mode`` selects ``scan_clk`` for both clock roots and bypasses the core
reset synchronizer, so ``rst_n`` resets the core directly. ``scan_en`` shifts
the chains and enables every clock gate. Chains 0 to 14 hold the core flops,
chain 15 the ``hclk`` flops.
