Tadcaster-MTA design review
===========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary operation, limits and errors,
mode changes, and the timing, area and power budgets. Each finding below has
a failing case, a severity, the fix (or the reason for none) and the test or
run that covers it. Findings R12 to R16 came from a second reading of the
plan after the first cut of the specification, and R17 to R20 from the
whole sign-off and the own checks of the routed design. R21 to R30 came from
the same kind of review of the changed stub intake (the specification's Stub
intake, Lane pipeline and Latency budget), before its RTL was written. R31
came from the bench, and R32 to R35 from a review of its fix (the
specification's Repeated stations) after the first RTL of it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tag was the low three bits of the crossing number, which
       ``bx_bc0`` clears. An orbit has 3,564 crossings (4 mod 8), so at the
       wrap tags run 0, 1, 2, 3, 0 and a move from crossing 3563 lands in the
       wrong region. After a core reset two frames can share tag 0.
     - high
     - The tag is an own 3-bit counter that every accepted ``bx_start``
       advances and only reset clears; the crossing number is stored with
       the tag.
     - ``moves`` (moves both ways across 3563 to 0), ``reset_core``
       (``bx_bc0`` in each of the first eight frames after reset)
   * - R2
     - Candidates 0 and 6 in one cycle both go to lane 0; the header SRAM has
       one write port, so one header is lost.
     - high
     - A header write queue in each lane (five entries, see R14).
     - ``random`` (pairs of one lane in one cycle, every ordered slot pair
       of every lane)
   * - R3
     - Latency was counted from the frame end, not from the last input. A
       crossing with all inputs in its first cycle, followed by a full one,
       reached about 143 cycles.
     - high
     - Latency counts from the last input word; the lane pipeline is
       budgeted at 18 cycles for a total of 128.
     - ``sparse_full`` (``FIGURE latency_cycles``)
   * - R4
     - ``out_last`` was tied to the crossing's own words and to arbitration,
       so it went out before moves from N+1 had arrived, and raced the
       collector.
     - medium
     - ``out_last`` closes a crossing and may stand alone after its words;
       N closes when N+1's last result is in the ROB.
     - scoreboard of every run groups words by ``out_last``; ``moves``
       (moves into N after N's own words)
   * - R5
     - A kept result for entry 0 of region N and a moved one for entry 0 of
       region N+1 both target ROB SRAM 0 in one cycle.
     - medium
     - The collector writes at most one entry a SRAM a cycle; the other
       waits.
     - ``moves`` (moved and kept results on equal entry numbers in one
       cycle, set up by construction; the ports cannot show that the two
       writes met)
   * - R6
     - All 32 stubs of lane 0 sent first at six a cycle overflow a 16-deep
       queue in four cycles.
     - high
     - Streams send stubs in candidate-index order and the queue is sized
       from the worst single-frame burst (32 entries, see R13); traffic
       outside that bound drops and is counted.
     - ``streams`` (index order with every relative offset of the three
       streams, and an out-of-order burst whose ``QUEUE_DROPS`` and
       ``STUBS`` add up)
   * - R7
     - Crossings N and N+2 share a bank; a backlog at the frame end
       collided with the reader, and the virus asked for 35 stubs a lane.
     - high
     - The reader has the bank port over the queue of its own crossing, and
       a queue holding a newer crossing has it over a lagging reader (R24);
       the virus carries 32 stubs a lane a crossing.
     - ``streams`` (a frame ending with six stubs for each lane),
       ``virus``
   * - R8
     - With ``hresetn`` through a synchronizer, a write in the first cycle
       after reset met a slave still in reset and was lost with OKAY.
     - high
     - ``hresetn`` is synchronous to ``hclk`` and resets the AHB side
       directly.
     - ``reset_ahb`` (write and read in the first cycle after each reset)
   * - R9
     - About 100 ``hclk`` flops cannot fill one of 16 chains balanced to one
       flop against 7,000 core flops.
     - medium
     - Chains 0 to 14 balanced over the core flops; chain 15 holds the
       ``hclk`` flops alone.
     - floorplan check (chains, balance, first stages); ``make scan-shift``
       on the routed netlist
   * - R10
     - With 12 bumps on the die and M8/M9 at full strap width, the mesh
       alone drops about 9.8 mV at 70 mW against a 5 mV share.
     - high
     - Bumps centred on the die; 11 mV for M9 and M8, 3 mV for M7 to M5,
       1 mV below; 2 um straps.
     - sign-off ``ir`` on the virus, and the drop estimate (see R19)
   * - R11
     - The core was sized from the area after scan and repair, so the
       floorplan started at 55 to 61% and failed the 66% target.
     - medium
     - Core area = (synthesized cell area + macro area) / 0.66.
     - floorplan check in CI
   * - R12
     - The move window ended at the neighbour's centre (24.94 ns), so a
       muon of N+1 fitted at +25.5 ns had no outcome, though N+1 keeps its
       own candidates up to 12.47 ns late.
     - high
     - Moves cover 12.47 to 37.41 ns on both sides; ``T0_MOVE`` resets to
       598 (37.38 ns).
     - ``moves`` (window edges at 199/200 and 598/599 on both sides)
   * - R13
     - Four candidates of one lane with eight stubs each, in a crossing with
       no other candidates, bring 24 stubs in four cycles and overflowed the
       16-deep queue on legal traffic. Two 32-stub bursts of one lane in
       adjacent frames (end of N, start of N+1) then overflowed the single
       32-entry queue, 21 of 64 stubs lost.
     - high
     - Closed by the new intake: a 30-entry queue a bank, so the two bursts
       fill different queues, each of which drains one stub a cycle (peak
       27, see the specification's Queue depth).
     - ``streams`` (single-frame bursts at every queue phase, the two-frame
       burst in every lane: ``FIGURE two_frame_burst_drops`` 0, and a burst
       against a lagging reader: no stub lost)
   * - R14
     - Four headers of one lane in the last two cycles of frame N and four
       in the first two of N+1 overflow a three-entry header queue.
     - high
     - The header queue holds five.
     - ``streams`` (header bursts across a frame boundary)
   * - R15
     - The last stubs of a full N+1 can wait up to six cycles in the queue,
       and the reader started only when all were written, so the worst case
       took 136 cycles against 128: the queue wrote a lane's 32 stubs one a
       cycle before the reader read them back through the single bank port,
       and the bank address was registered once more than the lane pipeline
       counts.
     - high
     - Closed by the new intake: the reader fits a crossing slot by slot
       while its stubs come in, takes queued stubs of the open slot straight
       to the accumulator, and drives the bank address from the issue
       logic (lane pipeline 18 cycles).
     - ``sparse_full`` (122 cycles; 120 for its full crossings, step figures
       by signal probes in the specification's Latency budget),
       ``streams`` (122), ``sustained`` (88)
   * - R16
     - The first and last crossings of a run have no neighbour: the last
       never closed and moves crossed into stale or unopened regions.
     - high
     - A stop closes the last crossing without waiting for a neighbour; a
       move into a crossing whose region is not open is vetoed and counted
       (``LOST_MOVES``).
     - ``limits`` (lost moves at the first and last crossing of a run),
       ``reset_core`` (reset in mid-run)
   * - R17
     - Repair swapped cells to SLVT on paths that later had time to spare:
       the routed netlist of route-4 held 28.16% SLVT cells against 28%.
     - medium
     - A stage on the routed database swaps SLVT cells with the most setup
       slack back to LVT, down to 25%, without taking setup below 5 ps.
     - ``make check-vt-final`` in CI; runs/route-5.rst
   * - R18
     - The scan stitch joined each ``scan_out`` straight to the last flop
       of its chain, whose state also feeds logic, so a port met logic with
       no buffer (``scan_out[12]`` on route-4).
     - medium
     - The stitch puts a buffer beside the last flop of every chain.
     - sign-off ``electrical`` (``port_buffers``)
   * - R19
     - The sign-off's IR analysis adds the configured SRAM powers to the
       SRAMs' own Liberty power (3.9 mW for each 256x32, 7.7 mW for each
       register file), so it takes 179 mW of SRAM power where the
       specification takes 31.2 mW, and the drop fails at the SRAMs.
     - high
     - None in the design. The grid is judged by the drop estimate at the
       specification's SRAM powers; the sign-off item stays open.
     - sign-off ``ir``; ``make ir-estimate``
   * - R20
     - The virus draws 1.181 times the sustained run's standard-cell power
       against 1.2 (route-5). Both runs pay the same clock tree, and the
       flops draw much of their power at their clock pins.
     - medium
     - Open. Three attempts measured on route-5 (``runs/virus-1.rst``):
       SRAM accesses through copies of sent words and register reads
       (1.191), a greedy and a measured search of value choices (1.175 to
       1.187), candidate types searched on a copy of the lane datapath
       (1.178 to 1.198 with the copies). The copies are outside the intake
       RTL's bound on legal traffic, and without them release 1.0 reads
       1.192 (90.12 mW against 75.62 mW).
     - ``make virus-ratio``
   * - R21
     - Two-frame burst: a stub waiting in the queue's one-entry write stage
       while the reader owns the port had its slot opened, so it was written
       after the slot's hit bits were copied and never fitted (7 of 8 stubs
       in slot 3 of N+1).
     - high
     - No write stage: the head writes from its entry, so a stub is either
       queued, where the direct feed finds it, or stored with its hit bit;
       the copy at slot open adds the writes of that cycle and the one
       before.
     - ``streams`` (two-frame burst in every lane, exact results),
       ``sparse_full``
   * - R22
     - A slot with one early stub and no candidate was opened and its late
       stubs fed, which took reader cycles that ``F`` does not count: 140
       cycles for a crossing with ``F = 32``.
     - high
     - The reader opens only slots whose header the header queue has taken;
       stubs of other slots are written and never read.
     - ``streams`` (the case on lanes 3 and 0 after a crossing with its
       inputs in its first cycle: 111 cycles, last issue in ``L+17``),
       ``limits`` (stubs without a candidate, checked exactly)
   * - R23
     - Stubs of slots without a header written after the reader finished
       their crossing set hit bits again; eight frames on, a candidate of the
       same tag read stale stations.
     - high
     - A tag's hit bits are cleared when its frame opens.
     - ``limits`` (the same tag eight frames after orphan stubs)
   * - R24
     - A reader still reading crossing M when M+2's first stub was queued on
       the same bank got the port in no row of the port table, so M never
       finished and every later ``bx_start`` was refused.
     - high
     - Port order: MBIST, then the queue when it holds another crossing than
       the reader's, then the reader, then the queue.
     - ``streams`` (burst against the reader on both bank parities)
   * - R25
     - A last result of N+1 that moves into N is written to N's region and
       read from there, so ``out_last`` of N comes 5 cycles after it, not
       3. With the latest lane issuing its last stub in ``L+33``, one moved
       result gives 130 cycles. Six moves in one cycle take 7 cycles but
       come from lanes that finish by ``L+25``.
     - medium
     - A result handed over for the region being released, while all its
       written entries are read and nothing for it waits in the collector,
       goes straight to the ROB's output stage (lowest two lanes a cycle);
       it still takes its entry, so the 32-entry limit holds. The step is
       3 cycles with or without a moved last result.
     - ``make latency-moves`` (bench run ``moves_latency``), failing on any
       crossing over 128 cycles: 123, 127 and 128 cycles in its three
       shapes (124, 129 and 130 before the fix)
   * - R26
     - Per-stream pass bits set in N's last cycle marked N+1's slots
       complete in N+1's first cycle, so its first stubs were dropped.
     - medium
     - No pass bits: a slot is complete when its frame has ended. Stubs of a
       stream out of index order are then fitted too.
     - ``streams`` (two-frame burst; the out-of-order part with no drop and
       exact results; six stubs after higher indices)
   * - R27
     - Two stubs of one station written to the bank before their slot
       opened: the second overwrote the first and nothing counted it.
     - low
     - The first stub is kept: a write whose hit bit is set is not made, a
       fed stub of a station already in the slot gives a token without a
       word, and a stub of a closed slot is dropped at the head. Each counts
       in ``DUP_STUBS``.
     - ``limits`` (repeats in one cycle and in another cycle of the frame)
   * - R28
     - A lane's last two headers, still in the header queue after the frame
       end, were skipped by the open rule.
     - low
     - Header-valid bits are set when the header queue takes a header.
     - ``streams`` (header bursts across a frame boundary)
   * - R29
     - The queue entry was given as 37 bits but listed 38; the cell cost of
       two queues was not estimated.
     - low
     - 37 bits, since bit 31 of a bank word is always zero. The intake
       packs stubs into six columns shared by both queues, and each entry
       has a clock gate instead of hold multiplexers.
     - run record synth-2 (140,679 cells against 119,313)
   * - R30
     - The direct feed took a stub of the open slot by slot alone, so a
       stub of M+2 with that slot at the head of M's queue would stall it;
       MBIST was last in the port order.
     - low
     - Only the queue that holds the reader's crossing feeds it (tag
       compare); MBIST is first.
     - ``streams`` (burst against the reader), ``mbist``
   * - R31
     - A repeated stub cost cycles that ``F`` does not count: the direct
       feed offered it and the reader issued a token without a word, a
       repeat of a slot still to open left the queue head only as a write,
       and the drain deadline counted queued repeats. A lane at ``F = 35``
       with four repeats a frame refused 10 of 61 ``bx_start``.
     - high
     - The intake finds repeats against a 64-bit set of the frame's slots
       and stations and takes them as entries that are never live. This
       replaces the tests of R27, whose first-copy rule stands.
     - ``repeats_written``, ``sustain_repeats`` and ``make sustain-sweep``
   * - R32
     - The set of stations was written from the take signals, which gave
       one take net 65 loads on the path to the entries' clock gates: the
       worst clock-gate enable path went from -57.5 to -226.9 ps in the
       synthesis estimate.
     - medium
     - Taken stubs join the set from six registers a cycle late and are
       compared from those registers until then. ``DUP_STUBS`` counts a
       cycle late.
     - synthesis estimate of the changed RTL (worst path in the solver);
       the layout's timing
   * - R33
     - A stub dropped for space marks nothing, so a later copy of it is
       fitted; the interface notes did not say so. Only traffic beyond the
       legal 32 stubs or frames shorter than 35 cycles lead to it.
     - low
     - Stated in the interface notes (Where requests meet).
     - not covered by a committed run; a probe of the review read
       ``QUEUE_DROPS`` 2 and ``DUP_STUBS`` 2 for two dropped copies
   * - R34
     - Queue depth said that a head resting on a repeat passes it at the
       latest in the first cycle after the frame end. It passes it by the
       frame end's cycle, before the deadline counts.
     - low
     - Wording of Queue depth.
     - not covered by a committed run; a probe of the review counted 28 to
       41 rests on repeats in each of seven ``sustain_repeats`` runs, none
       while a deadline counted
   * - R35
     - Queue depth said that the head rests on an emptied entry only after
       a cycle in which two entries left. The head can follow the direct
       feed over several entries (``sustain_repeats``, seed 1, entries 22
       to 25), although the reader then takes a live entry in each of those
       cycles.
     - low
     - Wording of Queue depth: a live entry still leaves in every cycle.
     - ``sustain_repeats``, ``sustain_gaps`` and the sustain sweep (no
       ``bx_start`` refused)
