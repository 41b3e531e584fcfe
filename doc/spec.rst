Tadcaster-MTA specification
===========================

Tadcaster-MTA is the muon timing and bunch-crossing arbiter of the Level-1
trigger processor. Each crossing it takes up to 24 track candidates and the
muon stubs that belong to them, fits each candidate's stub times against path
length for a time offset ``t0`` and an inverse velocity ``1/beta``, decides
from ``t0`` which crossing the muon came from, and releases every crossing
whole and in order to the global sorter. The processor carries six of these
blocks, one per 60 degrees of phi. The block is built flat, as one level
``mta``, on ASAP7, and is sized by the parameter ``LANES`` (default 6,
range 3 to 8).

What the ports and registers do is specified in Tadcaster-MTA interface.
This note gives the plan behind it: sizes, units, pipeline, memories,
clocking, floorplan and power grid.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core clock
     - 1.4031 GHz, 0.7127 ns
     - 35 x 40.08 MHz crossing rate
   * - crossing
     - 35 cycles, 24.94 ns
     -
   * - fit lanes
     - 6
     - a lane reads one stub a cycle, so 32 stubs (four candidates of eight)
       fill 32 of 35 cycles; 24 candidates need six lanes
   * - candidates fitted a crossing
     - 4 x LANES = 24
     - four slots a lane
   * - result word
     - 64 bits
     - see Tadcaster-MTA interface, Words
   * - setup budget a cycle
     - 692.7 ps
     - 712.7 ps less 20 ps uncertainty, before 5% derate

The period leaves about 690 ps for logic. The stub bank read takes 218 ps
of access time in the SRAM view, 240 ps with the 10% derate for a
typical-only view, so the bank read, the 2:1 bank select and the capture
register fit one cycle with about 330 ps in hand. Nothing else is allowed to
share that cycle.

Data flow
---------

Every cycle up to two candidates and six stubs enter at the west edge. The
input unit registers them, runs the frame counter and crossing number, and
maps each candidate index ``k`` to lane ``k mod LANES`` and slot
``k div LANES``. The calibration unit reads one table per stub word (six
tables, two per subsystem, same contents), adds the offset, clips the path
length and picks the weight. The distribution unit broadcasts the six
calibrated stubs and two candidate headers to every lane, with one register
stage for each band of two lanes.

Each lane puts its stubs into the queue of the filling bank of its two stub
banks (bank = ``tag[0]``), which writes them one a cycle into the bank.
Headers go through a five-entry queue into the header SRAM. The lane's reader
fits a crossing one slot at a time while its stubs still come in, one stub a
cycle into the fit accumulator: stored stubs from the bank in station order,
and stubs still queued straight from the queue. The
solver resolves the sums, divides, and the arbiter decides the outcome. The
collector appends the results to the ROB region of their target crossing and
the release engine sends crossings out in order through the output
registers.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Job
   * - ``mta_input``
     - port registers, frame counter, tag and crossing number, index to lane
       and slot, index drops
   * - ``mta_calib``
     - six table reads a cycle, offset add, path clip, weight pick;
       candidates delayed to stay aligned
   * - ``mta_distrib``
     - broadcast to the lane bands, one register stage a band
   * - ``mta_lane``
     - two stub queues, two stub banks, header queue and SRAM, hit bits, reader,
       fit, arbitration
   * - ``mta_fit_accum``
     - per-stub products, carry-save sums
   * - ``mta_fit_solve``
     - sum resolution, determinant and numerators, two divisions
   * - ``mta_rob``
     - collector, region state, four ROB SRAMs, release in crossing order
   * - ``mta_output``
     - port registers at the east edge
   * - ``mta_ahb``
     - AHB-Lite slave on ``hclk``
   * - ``mta_bridge``
     - four-phase request and acknowledge between ``hclk`` and ``clk``
   * - ``mta_regs``
     - registers, counters and table access on ``clk``
   * - ``mta_mbist``
     - March C- over all SRAMs
   * - wrappers
     - ``mta_sram_256x32``, ``mta_sram_32x46``, ``mta_sram_64x64``,
       ``mta_clock_gate``, ``mta_sync``, ``mta_reset_sync``,
       ``mta_clock_mux``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Organisation
   * - calibration
     - 6
     - ``fakeram7_256x32`` (1RW)
     - address = chamber; two copies a subsystem, one for each stub word
   * - stub banks
     - 2 x LANES = 12
     - ``fakeram7_256x32`` (1RW)
     - bank ``tag[0]``, address ``{tag[2:1], slot[1:0], station[3:0]}``
   * - headers
     - LANES = 6
     - ``fakeregfile_32x46`` (1R1W)
     - address ``{tag, slot}``, word ``{8'b0, index, track}``
   * - ROB
     - 4
     - ``fakeregfile_64x64`` (1R1W)
     - eight regions of 32 entries, one a tag; entry ``e`` of region ``r``
       in SRAM ``e mod 4`` at address ``{r, e[4:2]}``

Stub banks and headers hold eight crossings, as do the ROB regions, so a tag
is reused after eight frames. The worst-case latency is under four crossings,
so a region is always released before its tag returns; the input unit refuses
a ``bx_start`` whose region is still in use and counts it.

Each lane keeps 512 hit bits (tag, slot, station) and 32 header-valid bits.
The reader clears a tag's bits when it finishes that tag.

The kit's fakeregfile simulation models do not have the ports of the LEF, so
the project carries its own models of ``fakeregfile_32x46`` and
``fakeregfile_64x64`` (``rtl/models``), with a read that returns the word
written before the read edge and a plain write.

Stub intake
-----------

Each lane has two stub queues, one a bank. All stubs that a lane takes in one
cycle carry the tag of the open frame, so they all go to the queue of bank
``tag[0]``, in stream order. A queue holds the stubs of one crossing only: it
keeps that crossing's tag in a register, and its 30 entries hold
``{slot, station, word}`` (37 bits). Each queue has a write stage of one
entry in front of its bank. Every stub leaves its queue by one of
two ways:

- the queue writes it into the bank at ``{tag[2:1], slot, station}`` and
  sets its hit bit;
- the reader takes it straight to the accumulator (direct feed), when it
  belongs to the slot that the reader is fitting. Such a stub is never
  written.

A queue frees entries only at its head. An entry taken by direct feed is
marked empty, and the head steps over it in a later cycle without a write.
The head moves at most one entry a cycle.

Bank port
~~~~~~~~~

A bank has one access a cycle. Its owner is chosen per cycle, in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Owner
   * - the reader works on an older crossing of this bank (it lags two or
       more crossings) and the queue's write stage holds a stub
     - queue write; the reader waits
   * - the reader works on the crossing that the queue holds and reads a
       stored stub of its slot
     - reader
   * - otherwise
     - queue write, if the write stage holds a stub
   * - MBIST
     - MBIST only

The write stage never loads a stub of the slot that the reader is fitting.
When the head holds one, the head stays until the reader takes it by direct
feed.

Queue depth
~~~~~~~~~~~

A lane takes at most 32 stubs a crossing, at most six a cycle. The worst
burst brings 32 in six cycles (2, 6, 6, 6, 6, 6 or 6, 6, 6, 6, 6, 2).

The head moves in every cycle in which the queue holds a stub, except in a
cycle in which the reader reads a stored stub from the bank. Each such read
follows an earlier write of the same crossing, so over the ``n`` cycles of a
burst the head moves at least ``n/2`` times. The queue then holds at most
``min(6n, 32) - n/2`` entries, which peaks at 29 for ``n = 6``. When the
reader lags on the same bank, the queue wins the port, the head moves every
cycle and the peak is ``32 - 5 = 27``. The queue is 30 deep.

A queue is empty before its bank's next crossing starts. That crossing comes
two frames later, at least 35 cycles after the frame end of the one that is
queued. After that frame end no more stubs come, and the head moves in every
cycle except those in which the reader reads one of the at most
``32 - queued`` stored stubs, so the queue drains within 32 cycles.

Two bursts of one lane in adjacent frames (end of frame N, start of N+1) use
different queues, since N and N+1 differ in ``tag[0]``:

.. list-table:: Two-frame burst, one lane, reader free when N opens
   :header-rows: 1

   * - Lane cycle
     - Stubs in
     - Queue N, end of cycle
     - Queue N+1, end of cycle
     - Reader
   * - 0 to 5
     - 2, 6, 6, 6, 6, 6 of N
     - 2, 7, 12, 17, 22, 27
     - 0
     - fits N slot 0 by direct feed from cycle 1
   * - 6 to 11
     - 6, 6, 6, 6, 6, 2 of N+1
     - 26 down to 21
     - 6, 11, 16, 21, 26, 27
     - N slot 0 closes in cycle 8, slot 1 follows
   * - 32
     -
     - 0
     - 6
     - last stub of N fed
   * - 38
     -
     - 0
     - 0
     - N+1 from the bank

Queue N drains one stub a cycle by direct feed, because its head is always
a stub of the slot being fitted. Queue N+1 wins its port in every cycle
while the reader works on N, so it drains one stub a cycle through its
write stage. The peak is 27 in each queue, 48 in the lane.

The same holds when the reader still reads N-2 or
N-1 from either bank as the bursts come: the queue of the bank that the
reader lags on wins the port.

A stub is dropped only outside the legal traffic below, and counted in
``QUEUE_DROPS``:

- a stub for a slot that is already complete (see below), which only a
  stream out of candidate-index order can send;
- a stub whose queue holds another crossing, which needs a frame shorter
  than 35 cycles;
- a stub that finds its queue full, which needs both of the above.

Slot completion
~~~~~~~~~~~~~~~

Each stream sends a crossing's stubs in candidate-index order. A lane keeps,
for each of the three streams and each of its four slots, a bit that is set
once the stream has sent a stub of a higher candidate index in the open
frame (12 bits a lane, cleared when a frame opens). Every lane sees the six
stub words of every cycle, so it can compare the index ``slot x LANES +
lane`` of each word with its own slots. Slot ``s`` is complete when all
three streams have passed it, or when its frame has ended. The bits of a
cycle take effect in the next cycle, so two words of one cycle never drop
each other. The distribution unit carries the input unit's frame-open pulse
to the lanes beside the frame-end pulse, so that a lane clears the bits and
the reader sees the frame open.

Reader load
~~~~~~~~~~~

A candidate with ``n`` stubs keeps the accumulator for ``max(8, n)``
cycles, and ``n`` is at most 16. A lane's fit time for a crossing is
``F = sum of max(8, n)`` over its candidates. Four candidates of eight
stubs give ``F = 32``. Legal traffic can give up to ``F = 48`` (two
candidates of 16 stubs and two without stubs).

A lane sustains ``F = 35`` a crossing. A lane with more falls behind by
``F - 35`` cycles a crossing. Its stubs stay in the bank and nothing is
lost: the banks and the ROB hold eight crossings, the ROB region of a
crossing is released only after every lane has fitted it, and the input
unit refuses a ``bx_start`` whose region is still in use. The refused frame
is counted in ``OVERRUNS`` and its words in ``OUTSIDE``. The latency target
holds for crossings in which every lane has ``F <= 32``.

Header queue depth
------------------

Candidates may come in any order, two a cycle. A lane's four slots of
crossing N can arrive in the last two cycles of frame N and its four slots of
N+1 in the first two cycles of N+1, eight headers in four cycles against one
write a cycle, so five entries are needed. The queue is five deep.

Lane pipeline
-------------

The reader fits crossings in tag order. It takes crossing M once it has
finished M-1 and frame M has opened, so it works on a crossing while its
stubs still come in. Within M it fits one slot at a time, the open slot. It
opens the lowest slot that is not yet done and has a header or a stub, stored
or queued. Once frame M has ended it opens every remaining slot with a
header, and skips the others. The slot order within a crossing does not
matter, because the order of words inside a crossing is free.

On opening slot ``s`` the reader copies ``hit[M][s]`` into ``remaining``
(with a stub that its queue writes in that cycle) and clears a 16-bit mask
``fed``. Then, each cycle:

.. list-table::
   :header-rows: 1

   * - Condition, in order
     - Action
   * - ``remaining`` not zero
     - read the lowest station of ``remaining`` from the bank; the reader
       owns the port
   * - queue ``M[0]`` holds a stub of slot ``s``
     - direct feed of the oldest such stub: find-first from the head over
       30 entries, a 30:1 multiplexer and a register; the entry is marked
       empty
   * - slot ``s`` complete, its header valid, at least eight cycles since
       the last closing token, fewer than four candidates in the solver
     - closing token
   * - slot ``s`` complete, frame M ended, no header of slot ``s`` written
       or queued
     - slot done without a closing token; the next slot's first token
       clears the sums
   * - otherwise
     - wait, no token

A closing token goes with the last stub where the slot is already complete
and holds no more stubs; otherwise it is a token of its own, without a stub.
Closing tokens keep at least eight cycles apart, so a candidate with fewer
than eight stubs still takes 8 cycles. A stub that the direct feed finds in
``fed`` repeats a station that has been fitted: it is dropped and counted in
``DUP_STUBS``, with no token.

The bank address goes from the issue logic straight to the SRAM, whose own
address register is the pipeline stage. A direct-fed stub is registered in
the issue cycle, and in the next cycle the bank select becomes a 3:1 select
of bank 0, bank 1 and that register. Both kinds of stub thus reach the
capture register one cycle after issue. The path from ``remaining`` through
a 16-bit find-first and the port multiplexer to the SRAM address pins must
fit one cycle; the write stage's address comes from a register.

.. list-table:: Lane pipeline, from the issue of the last stub
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - issue: bank address to the SRAM, or direct-feed select into its
       register
   * - 1
     - SRAM read, 3:1 select, capture
   * - 2
     - weighted path (``w L``)
   * - 3
     - ``w t``, ``w L L`` and ``w L t``; the five terms added into the
       carry-save sums by one full-adder level
   * - 4
     - carry-propagate resolution of the sums into the solver, first chunks
       of ``S_w``, ``S_L`` and ``S_t``
   * - 5 to 10
     - ``D``, ``N_t`` and ``N_b``, six passes of 4-bit chunks, most
       significant first (see below)
   * - 11
     - signs and magnitudes, divider load
   * - 12 to 17
     - two divisions, two quotient bits a cycle
   * - 18
     - saturation, sign, windows and outcome; result to the collector

The accumulator loop is one full-adder level and a register: each sum is
held as a sum and a carry vector, and a stub's term is added by one 3:2
compressor level. The term's product is formed in the same cycle, ahead of
that level. Both vectors wrap at the width of their sum, which is exact in
two's complement because the resolved sum fits (``S_Lt`` needs 35 bits for
16 stubs of weight 15, path 2047 and time 32767). The solver resolves the
five sums with carry-propagate adders in the cycle after the last term, into
the registers that hold them through the passes, and takes the first chunks
from the resolved values.

The solver forms ``D = S_w S_LL - S_L S_L``, ``N_t = S_LL S_t - S_L S_Lt``
and ``N_b = S_w S_Lt - S_L S_t`` in six passes. Each pass takes four bits
of the short factors ``S_w``, ``S_L`` and ``S_t`` (the top chunk of ``S_t``
signed), multiplies them by the held long factors and adds the six products
to the three registers, shifted by four bits. A candidate thus uses the
products for six of the eight cycles between candidates, while the previous
one divides. Chunks of three bits would take eight passes and make the
pipeline two cycles longer, for 550 to 1,000 fewer cells a lane.

Latency budget
--------------

The worst case without contention is a crossing N whose inputs all come in
the first cycle of its frame, followed by crossing N+1, since N's
``out_last`` waits for N+1's last result. We count in lane cycles from ``L``,
the cycle in which the last words of frame N+1 reach the lanes. The frame
end reaches the lanes in cycle ``L+1``, and from then on every slot of N+1
is complete and every header is known.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Measured
   * - N's last input to the end of frame N+1
     - 69
     - to be measured
   * - input, calibration and distribution into the lane
     - 5
     - to be measured
   * - cycle ``L`` to the issue of the lane's last stub of N+1
     - 33
     - to be measured
   * - lane pipeline, from that issue to the result
     - 18
     - to be measured
   * - collector and ROB write, read, output register
     - 3
     - to be measured
   * - total
     - 128
     - to be measured

The 33 cycles hold for every crossing N+1 with ``F <= 32`` in each lane. In
the worst case nothing of N+1 can be fitted before the frame end. An example
is a slot with one early stub whose candidate never comes: the reader opens
it, and only the frame end shows that it has no header. The reader then
opens the next slot in ``L+1``, issues from ``L+2`` and needs ``F`` issue
cycles, so the last issue comes by ``L+33``. That case has no margin. A
margin over all legal traffic would need a second accumulator, to fit
another slot while one waits for its header.

Two cases are built to be the worst that a sender produces in practice. We
hold them to 124 cycles, 4 below the specification's limit.

.. list-table::
   :header-rows: 1

   * - Case
     - ``L`` to last issue
     - Total
     - Margin
   * - ``sparse_full``: N+1 full, six stubs a cycle in index order
     - about 8 (estimate)
     - about 103
     - about 25
   * - directed: one lane's 32 stubs in the last six cycles of the frame
       (2, 6, 6, 6, 6, 6), the last candidate's over the last two
     - 27
     - 122
     - 6
   * - any crossing with ``F <= 32``
     - 33
     - 128
     - 0

In ``sparse_full`` each lane gets about one stub a cycle, and a slot's stubs
arrive over a few cycles. The reader fits each slot by direct feed as its
stubs come and closes it once the streams have passed it. The last slot
closes eight or nine cycles after its first stub, which comes near the
frame end. The reader has long finished N, whose only slot closes at N's
frame end, 35 cycles before ``L``.

In the directed case the reader opens slot 0 of N+1 when the frame opens and
waits. Its queue's head is always a stub of the open slot, so nothing is
written to the bank, and every stub goes by direct feed:

.. list-table:: Directed case, one lane
   :header-rows: 1

   * - Lane cycle
     - Stubs in (slot)
     - Issue
   * - ``L-5``
     - 2 (0)
     -
   * - ``L-4``
     - 6 (0)
     - slot 0 from ``L-4``
   * - ``L-3``
     - 6 (1)
     - slot 0 complete from ``L-2``
   * - ``L-2``
     - 2 (1), 4 (2)
     -
   * - ``L-1``
     - 4 (2), 2 (3)
     -
   * - ``L``
     - 6 (3)
     - queue holds 27, its peak
   * - ``L+3``
     -
     - slot 0 closes with its eighth stub
   * - ``L+4`` to ``L+11``
     -
     - slot 1, closes in ``L+11``
   * - ``L+12`` to ``L+19``
     -
     - slot 2
   * - ``L+20`` to ``L+27``
     -
     - slot 3, last issue

Closing tokens come in ``L+3``, ``L+11``, ``L+19`` and ``L+27``, eight cycles
apart, so the solver spacing adds nothing.

Crossings with ``F`` above 32 in a lane, and lanes that have fallen behind,
are outside this budget (see Stub intake, Reader load). The bench measures
the latency on every run that is held to the limit
(``FIGURE latency_cycles``).

ROB and release
---------------

The collector takes up to ``LANES`` results a cycle. Each result gets the
next entry of its target region; a region full at 32 drops the result. Each
ROB SRAM takes one write a cycle, so a result whose entry falls on an SRAM
that is already written that cycle waits. A move into a region that is not
open is dropped as a lost move. A region opens with its frame and is freed
when its ``out_last`` has gone out.

The release engine follows the regions in tag order. It reads two entries a
cycle of the region it is releasing, as far as they are written, and sends
``out_last`` once the region is closed and all its entries have been read.
Region N is closed when every lane has finished crossing N+1 and no result
for N+1 or N is waiting in the collector, or, after a stop, when every lane
has finished N.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root
     - Sinks
   * - ``clk``
     - 0.7127 ns
     - west edge, middle; test mux
     - core flops, stub banks, headers, ROB, calibration tables
   * - ``hclk``
     - 2.5 ns
     - north edge; test mux
     - AHB slave, ``hclk`` half of the bridge
   * - ``scan_clk``
     - 10 ns
     - north edge
     - both roots in test mode

Clock gates (ICG with test enable on ``scan_en``) stand at each lane, the
ROB, the AHB side and the MBIST controller. The SRAM clock pins join the
register tree after the tree is built, so they are clocked with the flops
around them.

The only crossing between clocks is the register bridge: a four-phase request
and acknowledge through two-stage synchronizers, with address, data and
control held stable while the request is up. Each side also sees the other
side's reset through a synchronizer and returns to idle.

Core control state is reset synchronously from ``mta_reset_sync``; data
registers have no reset. The ``hclk`` side is reset synchronously by
``hresetn``. In test mode the core synchronizer is bypassed.

Test
----

Every flop except the synchronizers' first stages becomes a scan flop after
the floorplan, and the chains are stitched by placement after global
placement: chains 0 to 14 over the core flops, balanced to within one flop,
and chain 15 over the ``hclk`` flops. No chain ends on a synchronizer's first
stage. The MBIST controller runs March C- over all 28 SRAMs through the
wrappers' test multiplexers.

Floorplan
---------

The core is sized from the synthesized netlist, before scan and repair, at
66% utilization:

    core area = (synthesized cell area + macro area) / 0.66

with an aspect of 1.4:1, west and east the short edges. The macros take
7,870 um2 (18 x 351.1, 6 x 102.1, 4 x 234.1). The figures of the first
synthesis and the resulting outline are recorded in the run table.

.. code-block:: text

          north: AHB, hclk, hresetn            scan_clk, test_mode, scan_en, scan
   +--------------------------------------------------------------------------+
   | in  | cal | calib  | band 2: banks, lanes 4, 5 | lanes 4, 5 datapath |col|ROB|
 W | reg | cal | and    | band 1: banks, lanes 2, 3 | lanes 2, 3 datapath |lec|ROB| E
   |     | cal | distrib| band 0: banks, lanes 0, 1 | lanes 0, 1 datapath |tor|ROB|
   |     |     |        |    AHB registers and MBIST near the north edge   |   |ROB|
   +--------------------------------------------------------------------------+

- Input registers stand at the west pins, output registers at the east pins.
- Calibration tables in two columns of three, pin edges facing the
  calibration logic between them.
- Three bands of two lanes. In a band the four banks stand in facing pairs,
  so both banks of a lane open onto one channel with the lane's queue and
  bank select. Header SRAMs sit at the lane's datapath.
- ROB SRAMs in a column near the east edge, pins facing the collector.
- Macros in R0 or MY only, flush with the core edge or 14 um from it, with
  channels of at least 5 um at pin edges for hold buffers.

Pins: inputs on the west edge, outputs on the east edge, AHB and test on the
north edge, none on the south.

Power grid
----------

Signals use M1 to M7; M8 and M9 carry power only. Bumps lie on a 50 um grid
centred on the die, VDD and VSS alternating as a checkerboard, and each lands
on M9 over a 16 um pad. Each bump feeds three points 5 um apart on every M9
strap that lies wholly under its pad. M1 and M2 follow the rows. Straps on
M5, M6 and M7 repeat every 2.7, 5.4 and 5.4 um over the whole core, and the
M8 and M9 straps are 2 um wide and 1 um apart, VDD and VSS alternating.

The SRAMs bring their supply out as short M4 bars, which the core's M5
straps alone reach at one or two points. Every SRAM therefore has a grid of
its own with M5 straps every 1.08 um, and the narrow header register files
also get M6 and M7 straps up to M8. The other SRAMs get no M6 or M7 of their
own, because M6 is the last horizontal layer for the signals that leave
their pin edges.

The limit is 3% at 1.25 times the virus power, so 2.4% (15.1 mV at 0.63 V)
at the virus power. It is shared as 11 mV from the pads through M9 and M8,
3 mV through M7 to M5 and 1 mV through the lower vias and rails. For IR the
macros draw 1.2 mW (256x32), 0.6 mW (32x46) and 1.5 mW (64x64), accessed
every cycle.

Power workloads
---------------

Two bench runs carry the full load of 24 candidates of eight stubs a
crossing: ``sustained`` with realistic values and ``virus`` with values
chosen for power. Power is measured over crossings 4 to 12 of each run, the
window that both print, after the lane pipelines have filled.

The virus values come from ``scripts/power_virus.py``, which reads the
synthesized netlist and the slow Liberty and follows each input bit's
toggles through the logic and up to 14 register stages, weighting each net
by its pin load. This is the figure of merit of the fanout-based method in
"Maximum Current Estimation Considering Power Gating" (section
"Fanout-based Algorithm (Imax/Fanout)"). Values are then chosen greedily by
that load within what the interface allows:

- Stub words on every port alternate between complements every cycle, idle
  cycles included, with the chamber kind, quality and weight nibble
  alternating with them.
- Stub times are the pair whose fits differ in the most heavily loaded
  result bits while every fit stays kept (``T0_KEEP`` and ``T0_MOVE`` at
  2047), and table offsets the pair that toggles the most time and offset
  load.
- Stations are taken in the order that toggles the most station load.
- Candidate track words alternate every cycle between ``0x0AAAAAAAA`` and
  its 33-bit complement.

The generator checks that every lane fits 24 candidates of eight stubs in
each crossing, and ``make virus`` writes the vectors that the bench's virus
run replays (``tb/mta_virus_vectors.svh``).

The virus must draw at least 1.2 times the sustained run's standard-cell
power, SRAMs left out (``make virus-ratio``). The sign-off's power and IR
checks run on the virus, and ``signoff/mta-sustained.toml`` measures the
sustained run with the same settings.
