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

Each lane queues its stubs and writes them one a cycle into the filling bank
of its two stub banks (bank = ``tag[0]``). Headers go through a five-entry
queue into the header SRAM. Once a frame has ended and its stubs are written,
the lane's reader walks the crossing's valid slots in order and each slot's
hit bits in station order, one stub a cycle, into the fit accumulator. The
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
     - stub queue, two stub banks, header queue and SRAM, hit bits, reader,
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

Stub queue depth
----------------

Each stream sends a crossing's stubs in candidate-index order, six stubs a
cycle over the three streams. A lane is rated for 32 stubs a crossing. The
worst legal burst for one lane is a sparse crossing in which only the lane's
four candidates have stubs: all 32 arrive in six cycles (6, 6, 6, 6, 6, 2)
while the queue writes one a cycle, so 27 are waiting after the sixth cycle.
The queue is therefore 32 deep. It takes up to six stubs a cycle in stream
order and writes one a cycle into the bank of the stub's tag. A queue that is
full drops the stub and counts it.

Two such bursts for one lane in adjacent frames, the first at the end of
frame N and the second at the start of N+1, need more than 32 entries. That
case is listed as open in Tadcaster-MTA design review.

Header queue depth
------------------

Candidates may come in any order, two a cycle. A lane's four slots of
crossing N can arrive in the last two cycles of frame N and its four slots of
N+1 in the first two cycles of N+1, eight headers in four cycles against one
write a cycle, so five entries are needed. The queue is five deep.

Lane pipeline
-------------

The reader starts crossing N when frame N has ended, the queue holds no stub
of N, and the reader has finished crossing N-1. It reads one stub a cycle and
starts a candidate at most every 8 cycles; a candidate with fewer than eight
stubs is padded to 8 cycles, one with more takes one cycle a stub. A slot
without stubs is still fitted, and vetoed. The reader copies a candidate's
hit bits into a register when it takes the slot, so the bank read does not
wait for the selection among the 512 hit bits.

.. list-table:: Lane pipeline, from the last stub's bank address
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - bank address register to SRAM, read, bank select, capture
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
the first cycle of its frame, followed by a full crossing N+1, since N's
``out_last`` waits for N+1's last result.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Measured
   * - N's last input to the end of frame N+1
     - 69
     - 69
   * - input, calibration and distribution into the lane
     - 5
     - 5
   * - queue drain behind the last stub, into the bank
     - 1
     - 8
   * - four candidates of eight stubs read
     - 32
     - 32
   * - lane pipeline, from the reader's last stub to the result
     - 18
     - 19
   * - collector and ROB write, read, output register
     - 3
     - 3
   * - total
     - 128
     - 136

The budget has no margin, so the testbench measures the latency
(``FIGURE latency_cycles``). The measured column is bench run
``sparse_full``: the total is its figure, and the steps were read on the
same run from the lane that finishes last (lane 1) by signal probes in a
copy of the bench. With full crossings the last input falls in cycle 31 or
later; bench run ``sustained`` measures 104 cycles.

The queue writes one stub a cycle into the bank, and the reader starts only
when the queue holds no stub of its crossing. Stubs of a full crossing reach
each lane at one a cycle on average, as fast as the queue writes them, so in
``sparse_full`` every lane's queue writes its 32 stubs of N+1 without a gap
from the first, and the last is written 31 cycles after the first. A stub
takes two cycles from the lane to the bank (queue entry, write stage), so
the budget holds only for a lane whose first stub comes by cycle 2 of the
frame. Lane 1 gets its first stub of N+1 in cycle 9, so its last stub is
written 8 cycles after it reached the lane, not 1. The bank port then
carries the 32 reads, so the writes and the reads of one crossing follow
each other. The reader's bank address register feeds the bank's own address
register, one cycle more than the lane pipeline table counts. The worst case
is open (Tadcaster-MTA design review, R15): closing it needs the reads of a
crossing to overlap its last writes, or more than one write a cycle, which
the single-port stub banks do not allow.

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
"Fanout-based Algorithm (Imax/Fanout)"). Where that load decides, values
are chosen greedily by it within what the interface allows:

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
toggle in a lane over two crossings. Candidates come in two types that
alternate along each lane, each with its own chamber pair (``0x55`` and
``0xAA``, ``0x33`` and ``0xCC``) and quality pair (2 and 5, 1 and 6). A
greedy search over the low chamber's weight, path and calibrated time of
each type keeps the values with the most toggles in the copy. The high
chamber's weight, path and time are the complements of the low one's, so
the calibrated word flips all 31 bits from one stub to the next through the
calibration, the distribution and the queues. Every fit stays kept:
``|t0|`` below ``T0_KEEP`` (2047, also ``T0_MOVE``) without saturating, and
``inv_beta`` between ``BETA_MIN`` and ``BETA_MAX``.

Cycles without new work carry copies of words already sent, so that the
headers and stub banks are written and the calibration tables read in every
cycle:

- candidate ports in cycles 12 to 34 repeat earlier candidates of the frame
  with the same track word;
- stub ports in cycles 32 to 34 repeat earlier stubs of the same stream,
  three for each lane.

A copy replaces its original with the same value, counted in ``DUP_CANDS``
and ``DUP_STUBS``, and leaves every fit as it was. A lane then takes 35
stubs a crossing, as many as its queue can write, and the generator checks
that no queue holds more than 24 of its 32 entries. The virus run also
reads the ID, weight and threshold registers over AHB until its twelfth
frame, each read checked against the value written.

The generator checks that every lane fits 24 candidates of eight stubs in
each crossing, and ``make virus`` writes the vectors that the bench's virus
run replays (``tests/cases/mta_virus_vectors.svh``).

The virus must draw at least 1.2 times the sustained run's standard-cell
power, SRAMs left out (``make virus-ratio``). The sign-off's power and IR
checks run on the virus, and ``signoff/mta-sustained.toml`` measures the
sustained run with the same settings. On route-5 these vectors draw
101.31 mW of standard cells against 84.56 mW for the sustained run, 1.198
times, short of the specification's 1.2 (``runs/virus-1.rst``).
