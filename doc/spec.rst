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

The period leaves about 690 ps for logic. The stub bank read takes 218 ps of
access time in the SRAM view, 240 ps with the 10% derate for a typical-only
view, so the bank read, the 3:1 select of the two banks and the direct-fed
word, and the capture register fit one cycle with about 300 ps in hand.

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
cycle into the fit accumulator: stubs still queued straight from the queue,
and stored stubs from the bank in station order. The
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
     - stub intake, two stub queues, two stub banks, header queue and SRAM,
       hit bits, reader, fit, arbitration
   * - ``mta_fit_accum``
     - per-stub products, carry-save sums (carry-save trees in
       ``mta_csa_tree``)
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
A tag's hit bits are cleared when its frame opens, which also removes those
of stubs written after the reader finished the tag. The reader clears a tag's
header-valid bits when it finishes that tag.

The kit's fakeregfile simulation models do not have the ports of the LEF, so
the project carries its own models of ``fakeregfile_32x46`` and
``fakeregfile_64x64`` (``rtl/models``), with a read that returns the word
written before the read edge and a plain write.

Stub intake
-----------

Each lane has two stub queues, one a bank. All stubs that a lane takes in
one cycle carry the tag of the open frame, so they all go to the queue of
bank ``tag[0]``, in stream order. A queue holds the stubs of one crossing
only: it keeps that crossing's tag in a register, and its 30 entries hold
``{slot, station, word[30:0]}`` (37 bits, since bit 31 of a bank word is
always zero). That is 2,220 bits a lane.

The lane packs the stubs of a cycle into six columns that both queues share,
and entry ``e`` of a queue sits in column ``e mod 6``, row ``e div 6``. A queue
takes stubs only in its crossing's frame, so the other queue's stubs never
come between two of its own, and an empty queue restarts at the current
column. Each entry has its own clock gate in place of a hold multiplexer on
each of its bits.

A repeated stub (see Repeated stations) takes an entry that is never live.
Every other stub leaves its queue in one of three ways:

- the head writes it into the bank at ``{tag[2:1], slot, station}``, and its
  hit bit is set in the next cycle;
- the reader takes it straight to the accumulator (direct feed) when it
  belongs to the slot that the reader is fitting, from any entry. The entry
  is marked empty, and the stub is never written;
- after its frame has ended, the head passes a stub whose slot has no header
  without a bank write, since no reader would read it.

A queue frees entries only at its head. The head leaves one live entry a
cycle, which it writes, passes or gives to the direct feed, and moves on to
the next live entry, past every repeat and every entry that the direct feed
has emptied. That entry is found from the live bits at the start of the
cycle, so an entry that the reader takes in the same cycle costs the head
one more cycle. A head that moved to the tail rests on the first stub that
comes in there, and spends a cycle to pass it when it is a repeat. The
queue counts the entries that it took in and those that its head passed in
two registers, so the late head move only picks the next passed count. A
queue in which no entry is live counts as empty at once and restarts at the
current column. There is no write stage. The bank address and word come
from the head entry in the cycle of the write, so a stub is always either
queued, where the direct feed can find it, or stored with its hit bit set.

The head does not write a stub of the slot that the reader is fitting, since
the reader copied that slot's hit bits when it opened it. The direct feed
offers the oldest stub of that slot and the reader takes queued stubs before
stored ones, so such a head leaves in the same cycle, unless the reader
waits for solver credit. A queue past its drain deadline (see Queue depth)
whose reader waits for credit writes that stub, and the reader adds the
station to ``remaining`` in the next cycle.

The head writes in every cycle in which the reader leaves the bank port
idle, after the frame end as well. A stub of a slot that the reader has
still to open is then written and later read back. This costs the reader no
cycle, because it issues one stub a cycle whether the stub is fed or read,
and it keeps the queue short when the reader's reads of stored stubs come
close to the drain deadline.

Bank port
~~~~~~~~~

A bank has one access a cycle. Its owner is chosen per cycle, in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Owner
   * - MBIST running
     - MBIST only
   * - the queue holds a crossing other than the reader's (the reader lags
       on this bank), or is past its drain deadline, and its head holds a
       stub to write
     - queue write; the reader waits or feeds
   * - the reader reads a stored stub of the open slot, having none queued
     - reader
   * - otherwise
     - queue write, if the head holds a stub to write

The reader's address goes to the SRAM in the issue cycle, and the queue's
write decision follows it in the same cycle.

Queue depth
~~~~~~~~~~~

A lane takes at most 32 stubs a crossing, at most six a cycle. The worst
burst brings 32 in six cycles (2, 6, 6, 6, 6, 6 or 6, 6, 6, 6, 6, 2).

The head moves in every cycle in which the queue holds a stub, except in a
cycle in which the reader reads a stored stub from the bank. Each such read
follows an earlier write of the same crossing, so over the ``n`` cycles of a
burst the head moves at least ``n/2`` times. The queue then holds at most
``min(6n, 32) - n/2`` entries, which peaks at 29 for ``n = 6``. A queue
tests its space before the cycle's head move, which keeps the port grant out
of the intake path, so the stubs of a cycle come on top of what it held at
the cycle's start: at most 24 + 6 or 28 + 2 in the burst's last cycle, 30
for both bursts. When the reader lags on the same bank, the queue wins the
port, the head moves every cycle and the peak is ``32 - 5 = 27``. The queue
is 30 deep.

A queue must be empty when its bank's next crossing brings stubs, two frames
later and at least 35 cycles after the frame end of the crossing that it
holds. After that frame end no more of its stubs come, but the head does not
leave an entry in every cycle: it waits while the reader reads the bank.
Each queue therefore keeps a drain deadline. The frame end of its crossing
loads a counter with the 34 cycles that follow it, and the queue counts its
live entries. From the cycle in which the live entries reach the cycles
left, the queue owns its bank port and a live entry leaves in every cycle.
The head passes a stub without a header, writes a stub, or gives a stub of
the open slot to the direct feed, which the reader takes in place of a bank
read. Where the reader waits for solver credit, the head writes that stub
too. The head can rest on an entry that the reader emptied in the same
cycle, and can follow the direct feed over several entries that way, but in
each such cycle the reader takes a live entry, so one still leaves. It rests
on a repeat only after a move to the tail while stubs came in, and passes it
by the cycle of the frame end, before the deadline counts. The queue is thus
empty by the cycle in which the next crossing's stubs can come, however far
the reader lags.

Without contention a queue does not reach its deadline while its reader fits
the crossing, so the reader never waits for the port. After the frame end
the queue of the reader's crossing writes only in cycles in which the reader
does not read the bank. The reader issues one stub a cycle, queued stubs of
the open slot first, and each live entry of its crossing is a stub that it
has still to issue, by direct feed or by a read after the entry's write.
Stubs without a header leave at the head without the port, and repeats are
never live. Where every stub has a candidate and every candidate has eight
stubs or more, the live entries are at most the stubs that the reader has
still to issue, which stay below the cycles left. Candidates with fewer
stubs and stubs without a candidate fall outside that count, and the bench's
random runs without contention cover them (``latency_random``, see Latency
budget).

Two bursts of one lane in adjacent frames (end of frame N, start of N+1) use
different queues, since N and N+1 differ in ``tag[0]``. In the bench's case
the headers of N come in N's last two cycles, so queue N writes its stubs
one a cycle and the reader takes those of the slot it opens. Queue N+1 wins
its port in every cycle while the reader works on N and also drains one stub
a cycle. The peak is 27 in each queue.

The same holds when the reader still reads N-2 or N-1 from either bank as
the bursts come: the queue of the bank that the reader lags on wins the
port.

A stub is dropped and counted in ``QUEUE_DROPS`` only when its queue still
holds another crossing, or is full, which needs a frame shorter than 35
cycles. A stream out of candidate-index order loses nothing, since no slot
closes before its frame has ended.

Repeated stations
~~~~~~~~~~~~~~~~~

Of two stubs with one index and station in one frame, the first to arrive is
fitted and the other is counted in ``DUP_STUBS``. The intake finds repeats
as the stubs come in. It keeps a bit for each slot and station of the lane
(64 bits), cleared when a frame opens, and compares each stub with that set,
with the stubs taken in the previous cycle and with those before it in the
same cycle, in stream order. A taken stub joins the set a cycle late and is
held in six registers until then. A repeat is taken into its queue as an
entry that is never live, so the direct feed never offers it, the head
passes it with the emptied entries and the drain deadline does not count it.
Every bank write is then a new station, and a repeat costs no cycle of the
reader or the bank port.

A stub dropped for want of space (``QUEUE_DROPS``) sets no bit, so a later
copy of it is fitted.

Slot completion
~~~~~~~~~~~~~~~

A slot is complete when its frame has ended. Stubs of a stream out of
candidate-index order can come up to the frame's last cycle, so no earlier
point is safe, and the lane needs no state for it.

Reader load
~~~~~~~~~~~

A candidate with ``n`` stubs keeps the accumulator for ``max(8, n)``
cycles, and ``n`` is at most 16. A lane's fit time for a crossing is
``F = sum of max(8, n)`` over its candidates. Four candidates of eight
stubs give ``F = 32``. Legal traffic can give up to ``F = 48`` (two
candidates of 16 stubs and two without stubs).

The first slot of a crossing opens in the cycle of the previous crossing's
last closing token, as a slot within a crossing does, so a lane that lags
fits each crossing in ``F`` cycles. A lane sustains ``F = 35`` a crossing,
repeated stubs included, since a repeat costs the reader no cycle. Its
reader then starts each crossing at the frame end and works for all 35
cycles, one more than the drain deadline's 34. The queue writes stubs of
later slots in the cycles in which the reader feeds or waits for a closing
token, and those that are left when the reader opens their slot are fed (see
Stub intake). A reader that fits the crossing's last slot from queued stubs
alone feeds the last of them in the deadline's last cycle, so the deadline
keeps no cycle of margin (see Queue depth). The bench's ``sustain_35``,
``sustain_gaps``, ``sustain_repeats`` and ``repeats_written`` runs hold
lanes at ``F = 35`` with no ``bx_start`` refused, the last two with repeated
stubs. A lane with more falls behind by ``F - 35`` cycles a crossing. Its
stubs stay in the bank and nothing is lost: the banks and the ROB hold eight
crossings, the ROB region of a crossing is released only after every lane
has fitted it, and the input unit refuses a ``bx_start`` whose region is
still in use. The refused frame is counted in ``OVERRUNS`` and its words in
``OUTSIDE``. The latency target holds for crossings in which every lane has
``F <= 32``.

Intake size
~~~~~~~~~~~

Synthesis gives 140,679 cells for the block against 119,313 with the single
32-entry queue (both at ``LANES = 6``, run record synth-2), about 3,560
cells more a lane; the lane synthesized alone grows from 17,354 to 20,439.
Most of it is the second queue's 30 entries with their head and feed
multiplexers. The drain deadline, the vacancy test and the reader's look
ahead to the next crossing's first slot take the block from 138,590 to
141,242 cells in synthesis, about 440 a lane, and the neighbour rule of the
input unit and the ROB to 143,883 (run record synth-3). The head's search
for the next live entry, its one-hot and slot registers and the live count
take it to 153,973, about 840 cells a queue (run record synth-4). The
intake's repeat test with its station set and the reader without its own
repeat tests give 152,343 (run record synth-6).

Header queue depth
------------------

Candidates may come in any order, two a cycle. A lane's four slots of
crossing N can arrive in the last two cycles of frame N and its four slots of
N+1 in the first two cycles of N+1, eight headers in four cycles against one
write a cycle, so five entries are needed. The queue is five deep.

Lane pipeline
-------------

The reader fits crossings in tag order. It takes crossing M once it has
finished M-1, and works on M while its stubs still come in. If M has a
header by then, M's first slot opens in the cycle in which M-1 finishes. Within M it fits
one slot at a time, the open slot. It opens the lowest slot that is not yet
done and whose header has been taken: the header-valid bit is set when the
header queue takes the header, so a header still queued counts. A slot
without a header is never opened or fed. Its stubs are written to the bank
while the frame lasts, pass the head without a write after the frame end,
and are never read. The next slot opens in the cycle of the previous slot's
closing token, and its first stub issues in the next cycle. The slot order
within a crossing does not matter, because the order of words inside a
crossing is free.

Crossing M is finished once its frame has ended and every slot with a header
is done, in the cycle of its last closing token. Its queue keeps the slots
that were fitted and passes the stubs of slots without a header without a
write.

On opening slot ``s`` the reader copies ``hit[M][s]`` into ``remaining``,
adding the queue's write of that cycle and the previous one, whose hit bits
are not set yet. Then, each cycle:

.. list-table::
   :header-rows: 1

   * - Condition, in order
     - Action
   * - the queue that holds M has a stub of slot ``s``
     - direct feed of the oldest such stub: search from the head over
       30 entries, a 30:1 multiplexer and a register; the entry is marked
       empty
   * - ``remaining`` not zero and the port not taken by the queue (see Bank port)
     - read the lowest station of ``remaining`` from the bank
   * - slot ``s`` complete, nothing of it stored or queued, at least eight
       cycles since the last closing token
     - closing token of its own, without a stub
   * - otherwise
     - wait, no token

A closing token goes with the last stub when the slot is complete, nothing
else of it is stored or queued, and eight cycles have passed since the last
closing token. A stub is never held back for that spacing, so the head never
waits for it. The first token of a candidate needs fewer than four
candidates in the solver. Every stub that the reader issues is a new
station, since a repeat never becomes a live queue entry.

The bank address goes from the issue logic straight to the SRAM, whose own
address register is the pipeline stage. A direct-fed stub is registered in
the issue cycle, and in the next cycle the bank select becomes a 3:1 select
of bank 0, bank 1 and that register. Both kinds of stub thus reach the
capture register one cycle after issue. The path from ``remaining`` through
a 16-bit find-first and the port multiplexer to the SRAM address pins must
fit one cycle, and so must the queue's write from its head entry and the
direct feed's search and multiplexer into its register; in the synthesis
estimate none of them is among the block's worst paths (run record synth-2).
The hit bit of a write is set a cycle late to keep it off these paths. The
intake's repeat test runs beside the column rotation and sets only the
entry's live bit, and the set of stations is written from registers a cycle
late, so both stay off the take signals that drive the entries' clock gates.
``DUP_STUBS`` counts a repeat a cycle late too.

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
     - ``w t``, ``w L L`` and ``w L t`` as partial products; the five terms
       added into the carry-save sums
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

Each sum is held as a sum and a carry vector, and no carry propagates in the
accumulator loop. The terms ``w`` and ``w L`` are added by one 3:2
compressor level. The three products are never resolved: their partial
products (a row for each bit of ``w``, of ``L`` and of ``w L`` in turn) go
into a tree of 3:2 compressor levels together with the sum's two vectors,
which leaves a sum and a carry vector again: three levels for ``S_t`` (six
rows), five for ``S_LL`` (13) and six for ``S_Lt`` (17). A resolved product
would put a carry-propagate adder into the loop, which is the longest path
of the lane. All vectors wrap at the width of their sum, which is exact in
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

The measured figures come from the bench's latency probe
(``make latency-steps``, ``scripts/latency_steps.py``), run on
``sparse_full`` (seed 1): its four full crossings, and its twelve directed
crossings in which one lane gets its 32 stubs last, once in each bank of
every lane. Every crossing of a kind gave the same figures, and no queue
passed its drain deadline.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Measured, full
     - Measured, directed
   * - N's last input to the end of frame N+1
     - 69
     - 69
     - 69
   * - input, calibration and distribution into the lane
     - 5
     - 5
     - 5
   * - cycle ``L`` to the issue of the lane's last stub of N+1
     - 33
     - 25
     - 27
   * - lane pipeline, from that issue to the result
     - 18
     - 18
     - 18
   * - collector and ROB write, read, output register
     - 3
     - 3
     - 3
   * - total
     - 128
     - 120
     - 122

The 33 cycles hold for every crossing N+1 with ``F <= 32`` in each lane. In
the worst case nothing of N+1 can be fitted before the frame end, for
example when a lane's headers come in the frame's last cycle. The reader
then opens the first slot in ``L+1``, issues from ``L+2`` and needs ``F``
issue cycles, since every later slot opens in the cycle of the previous
closing token and the reader does not wait: each stub of N+1 is either
stored, with its hit bit copied at the slot's opening, or queued, where the
direct feed finds it. After the frame end N+1's queue writes only in cycles
in which the reader does not read the bank, and it does not reach its drain
deadline (see Queue depth), so the port is the reader's whenever it has a
stored stub to read. The last issue comes by ``L+33``, with no margin.

The bench holds these crossings to the budget in its directed runs
``drain_wait`` (one lane's four candidates of eight stubs in the last
cycles, with the headers in the last two cycles or in any order, a lane of
one short candidate and three of eight, and a lane with stubs without a
candidate) and ``latency_random`` (seeded random traffic without
contention). With seeds 1 to 200 of ``latency_random`` at six and at three
lanes (``make latency-sweep``) the worst crossing takes 128 cycles, and
``drain_wait``'s worst is 127.

The last step takes 3 cycles when the lanes' last results stay in N+1, and
no more when a last result moves into N. A result that the collector takes
for the region being released, while every entry of that region is read and
nothing else for it waits, goes from the hand-over straight to the ROB's
output stage (see ROB and release), so it leaves one cycle after the
hand-over, as a kept result's ``out_last`` does. Before this bypass, a moved
last result was written to N's region and read from there, which took 2
cycles more: a lane issuing its last stub in ``L+33`` whose last result
moved into N gave 69 + 5 + 33 + 18 + 5 = 130 cycles (Tadcaster-MTA design
review, R25). With ``k`` moved results in one cycle, the lowest two lanes
take the bypass and the rest the SRAM path; six moves in one cycle come from
lanes that finish by ``L+25``, because headers come two a cycle and every
stream in index order.

The bench's ``moves_latency`` run (``make latency-moves``) moves every
lane's last result of a full crossing back into the one before, in three
shapes of legal traffic, and fails on any crossing over 128 cycles. On the
RTL with the bypass it reads 123 cycles with all six moves in one cycle,
127 with late headers and 128 with two candidates of 16 stubs a lane and
late headers; on the RTL before it, 124, 129 and 130.

Two cases are built to be the worst that a sender produces in practice. We
hold them to 124 cycles, 4 below the specification's limit.

In ``sparse_full`` each lane gets about one stub a cycle. The reader opens a
slot as soon as its header is taken and feeds its stubs as they come, but
it can close the slot only at the frame end, since a slot is complete only
then. Its other slots' stubs are written to the bank meanwhile. In the
probe, slot 0 is fed 30 cycles before ``L`` and closes with a token of its
own in ``L+1``; slots 1 to 3 are read from the bank and close in ``L+9``,
``L+17`` and ``L+25``.

In the directed case the reader opens slot 0 of N+1 early and waits. The
stubs come in slot order per stream, so the queue's head is mostly a stub of
the open slot, and nearly every stub goes by direct feed (29 of 32 in the
probe, three read from the bank):

.. list-table:: Directed case, one lane (probe of ``sparse_full``)
   :header-rows: 1

   * - Lane cycle
     - Stubs in (slot)
     - Issue
   * - ``L-5``
     - 4 (0)
     -
   * - ``L-4``
     - 2 (0), 2 (1)
     - slot 0 fed from ``L-4``
   * - ``L-3``
     - 2 (0), 4 (1)
     -
   * - ``L-2``
     - 2 (1), 4 (2)
     -
   * - ``L-1``
     - 4 (2), 2 (3)
     -
   * - ``L``
     - 6 (3)
     -
   * - ``L+3``
     -
     - slot 0 closes with its eighth stub
   * - ``L+4`` to ``L+11``
     -
     - slot 1, two stored stubs read, then fed
   * - ``L+12`` to ``L+19``
     -
     - slot 2
   * - ``L+20`` to ``L+27``
     -
     - slot 3, one stored stub read, last issue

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
that is already written that cycle waits. A region opens with its frame and
is freed when its ``out_last`` has gone out.

The ROB keeps two bits a region, which carry the neighbour rule of
Tadcaster-MTA interface (Frames and crossings):

- ``followed``, set when the next region opens with the next neighbour of
  the region's crossing;
- ``chain_last``, set when the region's crossing can get no next neighbour.

Both are cleared when the region opens. The input unit marks each frame it
opens as the next neighbour of the previous accepted frame or not. When a
``bx_start`` after an accepted frame is refused, or ``CTRL.RUN`` falls to 0
after it, the input unit names that frame to the ROB, which sets the
region's ``chain_last``. Both signals come from registers of the input unit.

The collector checks every result as the lane hands it over. A kept result
needs its region open, a move to the next crossing needs the target region
open and ``followed`` set on the region before it, and a move to the
previous crossing needs the target region open with ``followed`` set. A
result that fails is a lost move. It is counted at once and never enters
the collector, so it takes no entry and no allocation cycle. The check can
be made this early because a target region is neither freed nor opened
again while a result for it is in the ROB.

A result that the collector takes for the region being released goes
straight to the output stage when every entry of that region written so far
is read, no result for it waits in the collector, and the region holds at
most 30 entries: the lowest two such lanes a cycle. Such a result still
takes its entry, so the region's count and read pointer step together, and
the 32-entry limit and its drops are decided on the SRAM path as before. A
region never closes in the cycle of a hand-over for it, so ``out_last``
comes with or after the bypassed words.

The release engine follows the regions in tag order. It reads two entries a
cycle of the region it is releasing, as far as they are written, and sends
``out_last`` once the region is closed and all its entries have been read.
Region N is closed when no result for it is waiting in the collector and
either ``followed`` is set and every lane has finished crossing N+1, or
``chain_last`` is set and every lane has finished N. The release engine holds
both bits of the region it is releasing in registers of its own, like its
``open`` and ``finished`` state.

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

Clock gates (ICG with test enable on ``scan_en``) stand at each lane, at
each entry of the lanes' stub queues (60 a lane), the ROB, the AHB side and
the MBIST controller. The SRAM clock pins join the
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

Signals use M1 to M7; M8 and M9 carry power only. Bumps lie on a 50 um grid,
VDD and VSS alternating as a checkerboard, and each lands on M9 over a 16 um
pad. Each bump feeds three points 5 um apart on every M9 strap that lies
wholly under its pad. M1 and M2 follow the rows. Straps on M5, M6 and M7
repeat every 2.7, 5.4 and 5.4 um over the whole core, and the M8 and M9
straps are 2 um wide and 1 um apart, VDD and VSS alternating.

The pitch and the checkerboard are fixed by the processor's bump array, but
the array's offset to the block is ours to choose. We take as many rows and
columns as fit with every pad inside the die and centre that array on the
die, with VDD at the south-west bump. On the 255.312 x 183.600 um die of
the frozen RTL this gives five columns from x = 27.656 um and four rows from
y = 16.800 um, so 20 bumps, ten of each net. The integration must place the
block on the processor's array with this offset.

An array with a bump at the die centre fits only three rows, 35 um in from
the north and south edges, with seven VDD bumps against eight VSS. The
lanes' accumulators, at up to three times the mean power density of the
core, stand largely in those edge bands east of the stub banks, and on
route-5 the highest drop lay there, between the bumps of the south edge. The
four-row array puts a row 10 to 16 um from each of these edges.

The SRAMs bring their supply out as short M4 bars, which the core's M5
straps alone reach at one or two points. Every SRAM therefore has a grid of
its own with M5 straps every 1.08 um, and the narrow header register files
also get M6 straps every 4.32 um and M7 straps up to M8. The other SRAMs
get no M6 or M7 of their own, because M6 is the last horizontal layer for
the signals that leave their pin edges.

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
"Maximum Current Estimation Considering Power Gating" (section "Fanout-based
Algorithm (Imax/Fanout)"). Where that load decides, values are chosen
greedily by it within what the interface allows:

- Stub words on every port alternate between complements every cycle, with
  the chamber kind, quality and raw time alternating with them.
- Table offsets are chosen for the most offset load toggled between the two
  chambers of a kind pair.
- Stations are taken in the order that toggles the most station load.
- Candidate track words alternate every cycle between ``0x0AAAAAAAA`` and
  its 33-bit complement.

The load figure cannot see what the accumulators and the solver switch,
since that depends on the sums of consecutive fits. The generator therefore
carries a copy of their registers and products that counts the bits that
toggle in a lane over two crossings. The search works on two candidate
types, each with its own chamber pair (``0x55`` and ``0xAA``, ``0x33`` and
``0xCC``) and quality pair (2 and 5, 1 and 6). The vectors use four: types 2
and 3 repeat the fitted values of types 0 and 1 under chamber pairs ``0x0F``
and ``0xF0``, ``0x69`` and ``0x96`` and quality pairs 0 and 7, 3 and 4, so
the chamber and quality bits toggle from one candidate to the next as well.
A lane's four slots take the four types in turn, moved on by one each
crossing. A greedy search over the low chamber's weight, path and calibrated
time of each type keeps the values with the most toggles in the copy. The
copy also steps both dividers, which go on stepping after their six steps,
so what they switch depends on the remainder that each fit leaves. A second
search starts from a scan of each type's path and time and adds the
dividers' toggles to the count, but keeps the accumulators' and the solver's
toggles at least at what the first search found, since that count ranked the
measured runs in the order of their power. The high chamber's weight, path
and time are the complements of the low one's, so the calibrated word flips
all 31 bits from one stub to the next through the calibration, the
distribution and the queues. Every fit stays kept: ``|t0|`` below
``T0_KEEP`` (2047, also ``T0_MOVE``) without saturating, and ``inv_beta``
between ``BETA_MIN`` and ``BETA_MAX``.

Stubs fill the frame in order of cycle and port, in index order, so every
stream keeps index order. A port slot is left idle where a candidate's next
stub would repeat its last chamber kind, so the kinds alternate in the order
in which the lane takes the stubs. The frame has 18 such slots beside the
192 stubs. The candidates take the frame's last twelve cycles, so their
slots open after most stubs have been queued or written, in an order that a
seeded search chooses for the most index bits toggled on the two candidate
ports. Cycles without new work carry the complement of each port's last word
with its valid bit low. Copies of words already sent would write the headers
and stub banks in those cycles too, but they take a lane past four
candidates and 32 stubs a crossing, which is outside the interface's bound
for legal traffic, so the virus does not use them. The virus run also reads
the ID, weight and threshold registers over AHB until its twelfth frame,
each read checked against the value written.

The generator checks that every lane fits 24 candidates of eight stubs in
each crossing, and ``make virus`` writes the vectors that the bench's virus
run replays (``tests/cases/mta_virus_vectors.svh``).

The virus must draw at least 1.2 times the sustained run's standard-cell
power, SRAMs left out (``make virus-ratio``). The sign-off's power and IR
checks run on the virus, and ``signoff/mta-sustained.toml`` measures the
sustained run with the same settings. On route-5 the generator with copies
drew 101.31 mW of standard cells against 84.56 mW for the sustained run,
1.198 times, short of the specification's 1.2 (``runs/virus-1.rst``); the
release run gives the figure of the vectors without copies. On release 1.2's
layout the vectors without the dividers in the copy drew 88.33 mW against
73.87 mW, 1.196 times, and the vectors with them draw 88.90 mW, 1.203 times
(run record virus-2). On release 1.6 the schedule above draws 92.74 mW
against 77.19 mW, 1.201 times, where the schedule before it drew 91.79 mW,
1.189 times (run record virus-4).