# Tadcaster-MTA

Tadcaster-MTA is the muon timing and bunch-crossing arbiter of a Level-1
trigger processor. Every crossing it takes up to 24 track candidates and
their muon stubs from three subsystems, calibrates the stub times, fits each
candidate's time against path length for `t0` and `1/beta` in six fit lanes,
keeps the candidate, moves it to a neighbour crossing, flags it as slow or
vetoes it, and releases each crossing whole and in order through a reorder
buffer. It is one flat block on ASAP7 at 1.4031 GHz, with 28 SRAMs, an
AHB-Lite register port, full scan and memory BIST.

![Routed layout: macros and clock nets](doc/layout.png)

The routed block of release 1.7 (`make images` on the build of 5afcad0): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for the processor top in `doc/integration.rst`, with the pin order
in `doc/mta_pin_order.csv`.

## Release 1.7

Release 1.7 is the first layout of the RTL frozen at c76cab0, built from
commit 5bae4e3 (layout of c76cab0 with the clock-gate ECO step of 5afcad0
and the bump list and pin order of its outline). Against release 1.6 the
RTL mends a throughput fault: a lane at F = 35 whose legal traffic had
repeated stubs fell behind and had `bx_start` refused, because a repeat
took reader, bank-port and drain-deadline cycles that F does not count.
The lane's intake now finds repeats against a 64-bit set of the frame's
slots and stations and takes them as queue entries that are never live
(specification, Repeated stations, Stub intake, Queue depth and Reader
load). The bench's directed runs `repeats_written` (one lane at F = 35
with four repeats a frame) and `sustain_repeats` (every lane at F = 35
with repeats and stubs without a candidate) fail on the RTL before and pass
on this one at six and three lanes, and `make sustain-sweep` runs
`sustain_repeats` beside `sustain_gaps` with 32 seeds at both sizes
(`runs/rtl-freeze.rst`). The latency figures of release 1.6 stand.

Synthesis gives 152,343 cells, so the 66% rule gives a core of 255.744 x
182.520 um (one row higher than release 1.6) and new bump positions. The
layout closed with +1.1 ps of setup and +8.9 ps of hold in the flow, after
the ECO stage gave five late entry clock gates their SLVT cell
(`runs/release-1.7.rst`). Release 1.6 (5620b58) is described in
`runs/release-1.6.rst`; its whole sign-off never reported a verdict.

**The block is not signed off.** The whole sign-off of release 1.7 ended in
SIGNOFF FAIL: 24 checks pass and the four checks of the timing audit
ended in an error at the audit's time-out (see Status).

## Targets

Measured on release 1.7 by the flow and its own checks on the build of
5bae4e3, the bench on the RTL frozen at c76cab0, and the whole sign-off of
that build as far as Status says. SRAM timing rests on the kit's typical-only views, so
paths through SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | the sign-off's slack check passes 45 of 45 items in both modes at SS, TT and FF, worst setup +9.6 ps in its functional report at SS; flow +1.1 ps after extraction | met |
| hold at FF, 8 ps uncertainty | no negative slack | worst +8.5 ps in the sign-off's FF reports (both modes); flow +8.9 ps | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | the early sign-off of the placed design passes (`make ci-early`); the whole sign-off's `sdc` and `constrained` had not reported | not judged in this release |
| throughput | 24 fits a crossing | 24 (sustained and virus runs, the sign-off's bench on c76cab0) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 122 in the sign-off's bench (sparse_full and streams), 88 (sustained); 127 in `drain_wait`; 128 in the worst of 400 `latency_random` runs (`make latency-sweep`); 123, 127 and 128 in `moves_latency`; budget by step 69 + 5 + 27 + 18 + 3 (`make latency-steps`) | met, no margin in `moves_latency` and `latency_random` |
| stubs of legal traffic | none lost | 0 lost in every run, the two-frame burst, `queue_drops` and the late bursts of `drain_wait` at six and three lanes included (`make bench-directed`) | met |
| reader load | a lane sustains F = 35 a crossing | no `bx_start` refused in `sustain_35` (150 crossings at F = 35, 34 and 33 in every lane), `sustain_gaps` (one lane at F = 35 with late headers, then 150 drawn crossings at F = 35 in every lane), `repeats_written` (one lane at F = 35 with four repeats a frame, 60 frames) and `sustain_repeats` (150 drawn crossings at F = 35 in every lane with repeats and stubs without a candidate), nor in the 128 runs of `make sustain-sweep` (32 seeds of `sustain_gaps` and `sustain_repeats` at each size), at six and three lanes | met |
| crossing numbers and neighbours | `out_bx` is the crossing sent; moves only into a neighbour of the same run | `refused_numbering` and `quick_restart` pass at six and three lanes | met |
| starting utilization | 66% | 66.00% | met |
| outline | 1.4:1, west and east short | core 255.744 x 182.520 um (1.401:1), die 260.064 x 186.840 um | met |
| pins | inputs west, outputs east, AHB and test north | all pins on their edges, none south (`make check-final`) | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 (`make check-final`) | met |
| scan | 15 balanced core chains, chain 15 on hclk | all 16 shift in the routed netlist (`make scan-shift`, CI) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF | met |
| router violations | none | 0 after detailed routing and after the routed repair | met |
| global route overflow | none | 6 tracks on 6 gcell edges over the adjusted capacity after the repairs, every edge with free tracks | open |
| slew, capacitance | Liberty's limits | sign-off electrical 13 of 13; worst max slew 0.259 ns against 0.32 ns at SS | met |
| synthesized cells | about 80,000 at six lanes | 152,343 (31,785 registers), 184,473 standard cells in the routed netlist | over the plan |
| SLVT share | at most 28% of cells | 23.19% of 184,473 routed standard cells (`make check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`, CI) | met |
| equivalence with the RTL | routed netlist | `make equivalence` proves `final.v` (CI); the sign-off's `equiv` passes | met |
| clock tree | | `clk` 380.7 ps mean insertion, 70.7 ps skew at SS (`make final` clock report) | |
| IR drop at virus power | 2.4% per rail | sign-off ir on the virus (whole run of 5bae4e3): 10.31 mV (1.64%) on VDD, 9.70 mV (1.54%) on VSS; sustained run 9.67 mV (1.53%), 8.82 mV (1.40%) | met |
| virus power | at least 1.2 times sustained standard-cell power | 97.04 mW against 80.38 mW, 1.207 (`make virus-ratio` on the whole sign-off's report and `make power-sustained`) | met |

## Status

The whole sign-off of release 1.7 ran in a clean clone of 5bae4e3 (`make
signoff RUN_NAME=release-1.7 SIGNOFF_RUN_FLAGS=--record`, 22:39 to 03:29,
on a copy of the build in which the flow had reached GDS; no stage was
redone) and ended in **SIGNOFF FAIL**: 24 checks pass, and the four checks
of the timing audit ended in an error because the audit of the functional
mode at SS did not finish within its time-out (excerpt of its output;
`runs/signoff-release-1.7.txt` has every check line):

    PASS  rebuilt, size, design, placement, structure, grid, lvs, crossings, equiv
    PASS  electrical 13 of 13, parasitics, slack 45 of 45, corners 11 of 11
    PASS  bench 17 of 17, rtl, coverage, power 4 of 4, ir 2 of 2, macros 15 of 15
    PASS  routing, gatesim 24 of 24, drc, mutants 2 of 2, goals 2 of 2
    ERROR sdc, exceptions, clocks, constrained
        error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)
    N/A   lock (the clone has no lock to compare), frozen, antenna, levels, faults, record
    SIGNOFF FAIL mta (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

`signoff/pending` lists the four under one row of its own
(`timing-audit`), since the early sign-off in CI passes `sdc`,
`constrained` and `exceptions` on the placed design. The run's figures are in
`runs/signoff.csv` (power 132.81 mW on the virus, setup slack +9.6 ps).
The sign-off's own timing reports give a worst setup slack of +9.6 ps
(functional mode at SS) and a worst hold slack of +8.5 ps (FF, both
modes). The own checks of `make signoff` follow the sign-off in the clone
and were still running when this file was last written; they were run
ahead on the same routed design in this folder and pass: `make
power-sustained`, `make virus-ratio` (1.207) on the whole sign-off's
report, `make handoff-check` and its failing inputs, `make
pin-order-check`, `make ir-maps`, `make equivalence-fails`, the own checks
of CI and the sweeps.

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes, frozen, whose intake takes repeated stubs as queue
entries that are never live; no stub of legal traffic lost, and F = 35
sustained in every bench run at six and three lanes, repeated stubs
included (`repeats_written`, `sustain_repeats` and the 128-run sustain
sweep); crossing numbers and moves across refused frames and quick
restarts; the latency within 128 cycles in every bench run,
`moves_latency`, `drain_wait` and 400 seeded `latency_random` runs
included; the bench (12 runs in the sign-off, 22 directed runs and the two
sweeps in CI) with coverage; both SDC modes; the layout at full size to a
merged GDS with no router violation and positive setup and hold slack in
the flow's report of both modes at both corners; the whole sign-off's
checks of release 1.7 but the timing audit (slack 45 of 45, electrical,
power, IR, DRC, LVS, equivalence, gate-level simulation, routing, mutants
and the rest); the virus at 1.2 times the sustained run; the hand-off
check; the pin order and the integration notes.

Open, each with its reason:

- The whole sign-off of release 1.7 fails on its timing audit: the
  audit of the functional mode at SS ran from 23:30 to 01:30 and was
  stopped at its time-out of 120 minutes (`patience = 2` in
  `signoff/mta.toml`), so `clocks`, `sdc`, `constrained` and `exceptions`
  ended in an error and are not judged; the shift-mode audit ran after it
  until 03:29. The port budgets are therefore not judged beyond the early
  sign-off. A run with a larger patience, which lengthens a whole run past
  a working session unless the audit is run on its own with `--only`, has
  not been made.
- Release 1.7 closes with +1.1 ps of setup in the flow, against +3.7 ps in
  release 1.6. The five entry clock gates of the intake path that the
  routed repair left short now take the SLVT gate (`flow/gate_vt.tcl`,
  ECO stage), and the worst path is now lane 1's intake path into a queue
  entry register at +1.1 ps.
- `make handoff-check` passes on release 1.7, but with 0.66 ps to spare:
  the SS timing model asks 5.34 ps more hold at `hready` than the hand-off
  netlist timed in the open timer, against a tolerance of 6 ps. On release
  1.6 it failed on two such figures (14.24 ps). The model is the
  conservative side; why the two timers read the AO32x1 arcs into the
  bus-clock registers differently on some layouts only was not traced
  (`doc/integration.rst`, Own check of the views).
- The virus ratio passed with 0.001 to spare on release 1.6
  (`runs/virus-4.rst`); the vectors, which follow the synthesized netlist,
  come out the same for c76cab0 (`make virus`).
- Global routing ends with 6 tracks over on 6 gcell edges after the
  repairs, one each; every edge has free tracks and detailed routing ends
  with no violation. The attempts on release 1.3's layout are in
  `runs/route-8.rst` to `runs/route-11.rst`: routing reserves per layer
  (kept), a density limit in the band gaps, a tree evened out after CTS, a
  wider hold margin at the tree, keeping the repair's buffers in place
  (kept), and scan order by clock tree (`SCAN_ORDER_BY_TREE=1`, off). None
  was tried again on this outline.
- Mutants: of the sign-off's draw on c76cab0 (`make test` on the build
  of 5bae4e3, 26 of 30 and 16 of 20 caught), three survivors lie in the
  stub queue. The `urgent` inversion in the queue's write of the open
  slot's stub needs a reader that waits for solver credit while its queue
  is past the drain deadline, which no run reaches: closing tokens are at
  least eight cycles apart and a result leaves the solver about 18 cycles
  after its token, so at most three candidates are outstanding when the
  next one starts. On 2ec5f2d the vacancy test's mutant (`live` stuck at
  1) was killed by the directed run `short_frames`, which the mutant check
  does not run, and the mutant of the finished crossing's slot latch
  (`reader_finish` stuck at 0) by `headerless_tail` in the simulator,
  which starts registers unknown; from a start of zero it changes no port,
  since every stub still queued after a crossing finishes belongs to a
  slot that was never opened. Neither was applied again to c76cab0, whose
  queue keeps both pieces of logic as they were. The five older survivors
  stand as below.
- The capture register swap of release 1.4, `flow/register_vt.tcl`, stays
  in the tree outside the ECO stage; it runs at acf3222. The slew swap,
  `flow/slew_vt.tcl`, is in the ECO stage since 5620b58 and swaps nothing
  on release 1.7.

Weaknesses of the bench, found while building the `moves_latency` run.
Four of them are mended:

- Random draws that shared one argument list, in `make_tables`,
  `build_crossing` and seven more calls, are now taken in statements of
  their own, in the order Verilator took them. The sign-off's bench gave the
  same logs and figures in all twelve runs before and after, and in a copy
  of the bench a digest of the inputs at the ports in every cycle stayed the
  same in Verilator. In `moves_latency` with seed 1, the simulator's notes
  on the release order of each round differed from Verilator's before and
  match them now.
- A failed run now ends with `$stop`, so it leaves both simulators with exit
  status 1 and still closes with `BENCH FAIL`. A copy of the bench that
  expected the wrong ID value failed its ahb, virus, reset_core and
  reset_ahb runs with exit status 1 in both simulators, and the sign-off
  failed its bench on them. The bench itself passes every run with exit
  status 0.
- The stream driver reads the schedule's size in a statement of its own
  before it pops. Verilator evaluated the pop inside the old conditional
  ahead of the size test, so the last cycle a test queued reached the ports
  idle. The ahb run lost one of its two cycles of words outside a frame, and
  reset_core lost the stub queued before its first core reset and the last
  of three candidate cycles queued after its second. In a copy of the bench
  with a digest of the inputs at the ports in every cycle, the ahb and
  reset_core runs gave different digests in the two simulators before and
  give the simulator's digest in Verilator now.
- `random_crossing` orders its candidates with a shuffle driven by the
  bench's own generator. The queue's `shuffle()` drew from each simulator's
  own generator, so one seed placed the candidates of both random runs in a
  different order in each simulator. With both mended, the digest is the
  same in the two simulators in all twelve runs of the sign-off's bench and
  in `moves_latency`, against eight of twelve before. The random, ahb and
  reset_core runs now drive other traffic in the sign-off, whose bench still
  passes 17 of 17 items with latencies of 88 and 122 cycles. Coverage stays
  at 99.83% of lines and 99.11% of branches with the same uncovered items,
  the same five mutants survive, and `make latency-moves` still reads 123,
  127 and 128 cycles.

Not mended:

- The kit's model of the 256x32 SRAM ORs each write into the stored word.
  Own runs of the bench take `tests/models/fakeram7_256x32.sv`.
- `refused_numbering` places its refused `bx_start` far from any region
  release: with F = 48 frames back to back a refusal often falls within a
  cycle or two of a release, and the ports cannot show which came first, so
  the model's guard would fail about three refusals in ten. Back-to-back
  refusals are therefore not covered, and the run does not check that the
  crossing before a refused one closes without waiting.
- `quick_restart` allows up to 16 `FRAME_ERRORS` above the model's count,
  since where the RUN write lands against L's frame end varies by round,
  and checks that L does not wait for F by L's `out_last` coming within
  128 cycles of its last input.
- The full load at random places in `queue_drops` lost no stub on the RTL
  before the mend in four runs at either size, and its F = 32 part lost
  none at six lanes; the run fails there through its other inputs.
- The bench never holds a reader for solver credit (a probe of every
  directed run and of moves, random, limits, streams, sustained and virus,
  and a stress run of 60 crossings of one- to three-stub candidates, found
  no such cycle), so the write of an open slot's stub past the drain
  deadline is not exercised.
- `latency_random` finds the late-burst shapes in only some seeds (about
  one run in three on the RTL before the mend), so `make latency-sweep`
  runs 200 seeds; its generator drops planned stubs that find no place in
  index order, so heavy crossings are lighter than planned in the lanes
  placed last. Its worst crossing on 6265bd2 and on 5bcd312 is 128 cycles, on the limit.
- `short_frames` depends on the cycle at which a queue is emptied by the
  direct feed; a change to the pipeline would move that cycle and the run
  would stop checking it without failing.
- `repeats_written` cannot tell which copy of a repeated station is
  fitted, since both copies lie on the same time line and give the same
  result; the first-copy rule is checked by the sign-off's `limits` run. It
  checks `DUP_STUBS` only when no `bx_start` was refused, and leaves the
  counter to the model's check otherwise.
- `make bench-directed` prints only the last line of each run's log, so a
  failing run's figures (such as `OVERRUNS`) are read from its log.
- No committed run drops a copy of a stub for want of space and then
  fits a later copy (design review R33); a probe outside the bench did.
  The gated lane clock across frames of one tag and a head resting on a
  repeat were probed the same way and are not committed runs either.

Eight mutants of the sign-off's draw survive on c76cab0 (26 of 30 and
16 of 20 caught, runs that hang counted as caught, against thresholds of
85% and 70%, in `make test` on the build of 5bae4e3): three in the stub
queue, listed under Open, and five of the kinds that survived in releases
1.0 to 1.6 as well (a header queue room test, a ROB read bit, an AHB
bridge abort, a lane clock gate held open, a reader issue forced on).
Each of those five was applied to a copy of the RTL and run against the
bench: one is equivalent (a header queue room test that is always true), one
changes only `out_data` words whose valid bit is low, and three (an AHB
bridge abort race that costs at most one wait state, a lane clock gate held
open, a reader issue forced on) change no port in any run. None can be
caught by a check that the specification supports, so they stand as listed.

The block is flat, so no flat timing across a hierarchy applies: the
sign-off times the whole block in one piece.

### RTL freeze

The RTL is frozen again at commit c76cab0 (`runs/rtl-freeze.rst`). Since
the freeze at 2ec5f2d it mends the throughput fault of Release 1.7, with
the directed runs `repeats_written` and `sustain_repeats` and the sustain
sweep, and takes two timing faults of its first cut off the intake's clock
gates and the reader's `done_pulse`. The first synthesis of the frozen RTL
has 152,343 cells (31,785 registers), and the 66% rule gives a core of
255.744 x 182.520 um and a die of 260.064 x 186.840 um. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

### Power and IR drop

The virus vectors come from `scripts/power_virus.py`, which reads the
synthesized netlist and assigns stub, candidate, table and weight values
greedily by the load they switch, with a search of the candidate types on a
copy of the lane's accumulator, solver and dividers. The vectors use four
candidate types, lay the stubs out so that chamber kinds alternate, and send
the candidates late in the frame; `make virus` writes the same vectors for
the netlist of c76cab0. The specification's section "Power workloads" gives
the method, and `runs/virus-1.rst` to `runs/virus-4.rst` give the attempts.
Both workloads are measured over crossings 4 to 12 of their bench runs, at
SS on the routed netlist with extracted parasitics, by the sign-off's power
and IR checks (the whole sign-off of 5bae4e3 for the virus, `make
power-sustained` on the same build for the sustained run). The SRAMs enter
at the specification's powers through the limits, on views without
internal power of their own:

| Workload | All, mW | Standard cells, mW | SRAMs, mW | Drop VDD / VSS |
|---|---|---|---|---|
| virus | 132.81 | 97.04 | 35.78 | 10.31 mV (1.64%) / 9.70 mV (1.54%) |
| sustained | 115.65 | 80.38 | 35.28 | 9.67 mV (1.53%) / 8.82 mV (1.40%) |

The virus draws 1.207 times the sustained run's standard-cell power (`make
virus-ratio`), against at least 1.2. `make ir-check`, the
project's drop estimate, stays as a cross-check. The maps below (`make
ir-maps`) are of release 1.7, drawn from the drop estimate with the cells
at the instance powers of these two runs (10.1 and 9.1 mV for the virus,
9.5 and 8.7 mV for the sustained run).

![Static drop of the virus](doc/ir_virus.png)

![Static drop of the sustained run](doc/ir_sustained.png)

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. On release 1.7's netlist
the proof took 76 s at 4 threads, with that release's sign-off running
beside it. The proof has these limits:

- `scan_en` is held low and `scan_out` is left out, since the RTL ties it
  low; the chains themselves are checked by `make scan-shift`.
- `test_mode` is not held.
- Registers are matched by behaviour, not one to one, and every power-up
  state of the netlist must act as one of the RTL's.
- An x of the RTL may take any value in the netlist. The stub queue reads
  its live bits at a five-bit head pointer over 30 entries, which reads as
  x past the end; with the netlist held to every value of that x the proof
  found no answer in 900 s.
- Pulses on clocks and resets are not looked for.
- The SRAMs are compared at their pins.

`make equivalence-fails` runs the same check on a copy in which the AND-OR
gate before the register of `out_data[3]` is an OR-AND gate. It passes only
when the checker finds a difference at `out_data[3]` (about 3 minutes). The
job is described in `tools/README.rst`.


## Building and testing

The tools that the project needs are the sign-off command `signoff`,
Verilator, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. The IR maps
need matplotlib, which `make ir-maps` installs where it is missing. `build/`
holds every generated file; it may be a link to a cache folder.

The test command, which CI runs first:

    make test

It runs `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`
with its own output folder. The flow runs by stage, each stage saving its
database under `build/mta/` and starting again only when the content of its
inputs changes:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/mta/synth/mta.v` |
| `make floorplan` | outline, pins, macros, taps, power grid, scan flops |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make cts`, `make route` | clock tree, global and detailed routing |
| `make eco` | SLVT recovery, timing repair, SLVT clock gates and slew swaps on the routed database |
| `make final`, `make gds` | fill, extraction, final netlist, DEF and merged GDS; `make final` stops when `make check-routed` fails |
| `make check-routed` | router violations, worst setup and hold slack, unrouted nets and supply connections of the routed design |
| `make images` | layout pictures, `doc/layout.png` among them |
| `make check`, `make check-final` | floorplan and scan targets of the placed and routed design |
| `make check-vt-final`, `make xcheck-rtl`, `make scan-shift` | SLVT share, no unknown control output after reset, scan shift; `make ci-own-checks` runs these with their failing inputs |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make virus` | virus vectors from the synthesized netlist |
| `make latency-moves` | the bench's `moves_latency` run in the simulator, failing on a crossing over 128 cycles |
| `make bench-directed` | the directed runs `queue_drops`, `sustain_35`, `refused_numbering`, `quick_restart`, `drain_wait`, `latency_random`, `short_frames`, `headerless_tail`, `sustain_gaps`, `sustain_repeats` and `repeats_written`, each at six and at three lanes, failing unless every run ends in BENCH PASS |
| `make latency-sweep`, `make sustain-sweep` | `latency_random` with seeds 1 to 200, and `sustain_gaps` and `sustain_repeats` with seeds 1 to 32, at six and at three lanes, failing unless every run passes, with the worst crossing |
| `make latency-steps` | sparse_full with the bench's latency probe, split into the steps of the specification's latency budget |
| `make sram-views` | the SRAM Liberty views that the sign-off reads: the kit's views without their internal power, checked equal to them otherwise (`make sram-views-fails` shows the check failing) |
| `make power-sustained`, `make virus-ratio` | power of the sustained run, and the virus's ratio to it |
| `make ir-estimate`, `make ir-check`, `make ir-maps` | drop estimate on the routed grid, its check against the limit at the virus run's powers, and maps of both workloads |
| `make handoff` | hand-off views in `build/mta/handoff/` with their manifest (`doc/integration.rst`) |
| `make handoff-check` | abstract against the routed DEF, SS timing model against the timed netlist |
| `make pin-order`, `make pin-order-check` | pin list for the processor top, `doc/mta_pin_order.csv` |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `make ci-placement` | sign-off placement check of the routed design |
| `make signoff` | build to GDS, the hand-off views, the whole sign-off, the sustained power run and every own check, with a summary |

Each own check has a `-fails` target that shows it failing on a bad input.

`make signoff` builds the design to the merged GDS and then runs the targets
named in `SIGNOFF_VIEWS` (the hand-off views, `make handoff`), the
whole sign-off (`signoff run signoff/mta.toml -j 3`, reported in
`build/signoff/mta`), `make power-sustained`, and the own checks, each with
its failing input: the drop check, the routed design check, the floorplan
check of the routed design, the clock report, the SLVT share, the X checks,
the scan shift, equivalence, the virus ratio, the IR maps, the check of the
hand-off views, the pin order, the SRAM views, the `moves_latency` run, the
directed runs, the two seed sweeps and the latency steps. A failed step does not
stop the others, but nothing runs without a GDS. The target ends with the
lists of passed and failed steps and fails when any step failed. During its
build the routed design check only reports, so that the sign-off still
judges a layout with a router violation or negative slack; the check is
then judged again as a step.

### Routed design check

`make final` ends with `make check-routed`, so the flow stops on any of
these:

- a violation in the detailed router's last count, in its DRC report or in
  the last count of the routed repair
- negative setup or hold slack in the flow's final timing report, which
  covers both modes at both corners on extracted parasitics
- a signal net with two or more pins and no wire
- a cell supply pin that is not on VDD or VSS, or a shape of either grid
  that is not joined to the rest

A router violation or negative slack passes as open when `signoff/pending`
lists a row for the `routing` or `slack` check; unrouted nets and supply
faults are never excused. `make check-routed-fails` shows the check failing
on a database with one wire, one VDD pin and the VSS terminal taken off, on
a router log and a DRC report with violations, on negative slack and on a
missing report. The sign-off's own routing and slack checks, which are more
thorough (opens, shorts, slack from its own extraction), run in `make
signoff`.

### Continuous integration

`.ci/run` installs what it needs and runs three lines of work side by side,
with thread counts pinned to share the 15 cores of the CI machine:

- the test command on 6 threads
- the directed bench runs at six and three lanes and the latency steps
  (seconds each), then the flow at full size on 6 threads, which stops on the routed design
  check, then the floorplan check and its failing inputs, the routed design
  check's failing inputs, the sign-off placement check of the routed design,
  equivalence of the routed netlist with the RTL, the own checks of the
  netlists with their failing inputs, the bench's `moves_latency` run
  (`make latency-moves`) and the two seed sweeps (`make latency-sweep`, `make sustain-sweep`); the
  equivalence check's failing input runs on 4
  threads beside these steps, once the flow has ended
- the early sign-off of the placed design on 3 threads, started when
  placement ends

The log of a step in the background is printed whole when the step ends,
and the run closes with a count of passed and failed steps.

Step times of a local run of `.ci/run` on a clean clone of 8e14625 with an
empty HOME, which passed all 16 steps in 1,567 s. It ran at a lower
priority beside the whole sign-off of release 1.7 (three jobs):

| Step | Threads | Time |
|---|---|---|
| test command (bench, coverage, mutants), in the background | 6 | 1,028 s |
| directed bench runs and latency steps | 2 | 16 s |
| flow, synthesis to placement | 6 | 178 s |
| early sign-off, in the background from placement | 3 | 1,098 s |
| floorplan check and its failing inputs | 1 | 12 s |
| flow, placement to GDS with the routed design check | 6 | 881 s |
| routed design check's failing inputs, sign-off placement check | 1 to 6 | 55 s |
| `make equivalence-fails`, in the background from here | 4 | 231 s |
| `make equivalence` | 4 | 73 s |
| `make ci-own-checks` | 2 | 24 s |
| `make latency-moves` | 2 | 1 s |
| `make latency-sweep` | 2 | 217 s |
| `make sustain-sweep` | 2 | 110 s |

The early sign-off and the test command end last. The clone's routed DEF
equals release 1.7's (md5 33b2c596). `make latency-moves` failed at 130
cycles on the RTL before the ROB bypass, and each directed run fails on
the RTL of 3b0a41d, or for the later runs on the RTL before their mend, so
all are seen failing on a bad design; `repeats_written` and
`sustain_repeats` fail on the RTL of 2ec5f2d. `make sustain-sweep` with two
seeds fails all four `sustain_gaps` runs on the RTL of 6265bd2.

### MBIST and scan

| Test | Where it runs | What it covers |
|---|---|---|
| bench run `test=mbist` | on the RTL in `make test` (CI); on the synthesized and the routed netlist in the sign-off's gate-level check (`make signoff`), from three random starts and from all ones | the March C- controller over all 28 SRAMs, started through the AHB port: status while running, a refused start, done within 60,000 cycles, no bit set in `MBIST_FAIL0` or `MBIST_FAIL1`, cleared tables, traffic after the test and a core reset during a second run |
| `make scan-shift` | on the routed netlist, in CI and `make signoff` | a stream shifted through each of the 16 chains in test mode leaves its `scan_out` after as many cycles as the chain has flops; `make scan-shift-fails` bypasses one flop of chain 3 |

No SRAM fault is injected in the netlist runs, so they show that the MBIST
runs and passes on fault-free memories, not that it finds a fault. The scan
test covers shifting only, not capture.

Run records are in `runs/`: `runs/runs.csv` has one row a run and each
deciding run has a short record.
