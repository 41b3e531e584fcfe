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

The routed block of release 1.4 (`make images` on its build): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for the processor top in `doc/integration.rst`, with the pin order
in `doc/mta_pin_order.csv`.

## Release 1.4

Release 1.4 is the first layout of the RTL frozen at b7b30f4, built from
commit acf3222. Against release 1.3 the RTL mends four faults of function,
each shown by a directed bench run that fails on the RTL before and passes
on this one (`make bench-directed`, at six and at three lanes):

- stubs of legal traffic were lost when a stub queue still held part of
  crossing N as N+2's stubs came; each queue now keeps a drain deadline
  from its crossing's frame end and counts as empty once no entry is live
  (`queue_drops`);
- a lane fitted each crossing in F + 2 cycles and so sustained F = 33, not
  35; the next crossing's first slot now opens in the cycle of the last
  closing token (`sustain_35`);
- after a refused `bx_start` later crossings carried the wrong `out_bx` and
  moves landed in a crossing that was not a neighbour; every `bx_start`
  while RUN is 1 now sets the number, and a move into a crossing that is
  not a neighbour is lost (`refused_numbering`);
- after a stop and a quick restart, moves crossed between the two runs;
  crossings of two runs are no longer neighbours, and the last crossing of
  a run closes on its own lanes (`quick_restart`).

The interface note and the specification state the new rules (Frames and
crossings, Arbitration, Release; Stub intake, Queue depth, Reader load, Lane
pipeline, Latency budget), and `runs/rtl-freeze.rst` gives the freeze. The
block grew to 143,883 cells in synthesis, so the 66% rule gives a larger
outline (die 255.312 x 183.600 um) and new bump positions. The layout closed
with +3.2 ps of setup and +8.8 ps of hold in the flow after two new ECO
steps, which give three late capture registers the SLVT flop of their
footprint (`flow/register_vt.tcl`) and the driver of a slow `scan_en` net
the SLVT cell of its footprint (`flow/slew_vt.tcl`). A clean clone of
8b31949, the layout before the second step, with an empty HOME, ran `make
signoff RUN_NAME=release-1.4 SIGNOFF_RUN_FLAGS=--record`; the sign-off's
timing checks were run again on acf3222. Their state is in
`runs/release-1.4.rst` and under Status. Release 1.3 (291e38f)
is described in `runs/release-1.3.rst`.

**The block is not signed off.** The whole sign-off on 8b31949 had not
ended at 03:40: its functional timing audit took 00:39 to 02:31, and the
shift-mode audit that started then was still running, so `clocks`, `exceptions`, `constrained`, `sdc`, `goals`
and `record` had not reported. Of the checks that had, 20 pass, `power` and
`ir` are open on their `tool:` rows, and `electrical` fails on one
`scan_en` net, which the slew ECO of acf3222 mends (`electrical`, `slack`,
`parasitics` and `corners` pass on release 1.4). The own checks of
`make signoff` in the clone wait behind it; the same checks run on the
working build of acf3222 and in CI pass (`runs/release-1.4.rst`).

## Targets

Measured on release 1.4 by the flow and its own checks on the build of
acf3222 (CI on 4f7209d, the same layout), the bench on the RTL frozen at
b7b30f4, the sign-off's timing checks on acf3222, and the whole sign-off on
8b31949 where it had reported (`runs/release-1.4.rst`). SRAM timing rests on the
kit's typical-only views, so paths through SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | worst setup +8.4 ps (func, SS) in the sign-off's slack check, 45 of 45 items in both modes at SS, TT and FF; flow +3.2 ps after extraction | met |
| hold at FF, 8 ps uncertainty | no negative slack | worst +8.6 ps (FF) in the sign-off's slack check; flow +8.8 ps | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | the whole sign-off's `sdc` and `constrained` had not reported; the early sign-off of the placed design passes (CI), and the hand-off constraints read back alone at SS and FF with positive slack | not judged in this release |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 122 in the sign-off's bench (sparse_full and streams), 88 (sustained), 126 in `queue_drops`; 123, 127 and 128 in `moves_latency` (`make latency-moves`); budget by step 69 + 5 + 27 + 18 + 3 (`make latency-steps`) | met, no margin in `moves_latency` |
| stubs of legal traffic | none lost | 0 lost in every run, the two-frame burst and the four inputs of `queue_drops` at six and three lanes included (`make bench-directed`) | met |
| reader load | a lane sustains F = 35 a crossing | 150 crossings at F = 35, 34 and 33 in every lane, no `bx_start` refused, at six and three lanes (`sustain_35`) | met |
| crossing numbers and neighbours | `out_bx` is the crossing sent; moves only into a neighbour of the same run | `refused_numbering` and `quick_restart` pass at six and three lanes | met |
| starting utilization | 66% | 66.00% | met |
| outline | 1.4:1, west and east short | core 250.992 x 179.280 um (1.400:1), die 255.312 x 183.600 um | met |
| pins | inputs west, outputs east, AHB and test north | all pins on their edges, none south (`make check-final`) | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 (`make check-final`); sign-off macros 15 of 15 | met |
| scan | 15 balanced core chains, chain 15 on hclk | 2,023 to 2,024 flops a core chain, 89 on hclk; all 16 shift in the routed netlist (`make scan-shift`, CI) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF; sign-off routing 6 of 6 | met |
| router violations | none | 0 after detailed routing and after the routed repair; sign-off drc 3 of 3 (8b31949) | met |
| global route overflow | none | 8 tracks on 8 gcell edges over the adjusted capacity after the repairs (3 on 3 after the first route), every edge with free tracks | open |
| slew, capacitance | Liberty's limits | sign-off electrical 13 of 13 on release 1.4; 11 of 13 on 8b31949 before the slew ECO (one `scan_en` net at 0.3298 ns against 0.32 at SS) | met |
| synthesized cells | about 80,000 at six lanes | 143,883 (30,453 registers), 179,115 standard cells in the routed netlist | over the plan, under the sign-off's size limit (size 2 of 2) |
| SLVT share | at most 28% of cells | 8.80% synthesized, 24.89% of 179,115 routed standard cells (`make check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`, CI) | met |
| equivalence with the RTL | routed netlist | `make equivalence` proves `final.v` (CI); sign-off equiv and rtl pass (8b31949) | met |
| clock tree | | `clk` 388.0 ps insertion, 60.9 ps skew at SS; `hclk` 225.3 ps, 1.5 ps (`make final` clock report) | |
| IR drop at virus power | 2.4% per rail | the sign-off refuses the limits' SRAM powers and runs no IR analysis; drop estimate 10.9 mV (1.72%) on VDD and 9.3 mV (1.47%) on VSS (`make ir-check`) | open (tool) |
| virus power | at least 1.2 times sustained standard-cell power | 90.36 mW against 74.88 mW, 1.207, from the power instance tables (virus: the whole sign-off on 8b31949; sustained: `make power-sustained` on release 1.4); `make virus-ratio` waits for the whole run's report | met by the tables, check not run |

## Status

The whole sign-off ran on the layout of 8b31949, before the slew ECO. As
far as it had reported at 03:40 (excerpt of its output;
`runs/signoff-release-1.4.txt` has every check line reported):

    PASS  rebuilt, size, placement, design, structure, grid, crossings, equiv, lvs
    PASS  rtl, macros, coverage, bench 17 of 17, parasitics, corners
    PASS  slack        45 of 45 items passed
    PASS  gatesim 24 of 24, routing 6 of 6, drc 3 of 3, mutants 2 of 2
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer2509/A 0.3298 ns (at most 0.32), rebuffer2516/A 0.3298 ns (at most 0.32)
    OPEN  power, ir    0 of 1 items passed [open: tool: ...]
    N/A   lock, frozen, antenna
    not reported: clocks, exceptions, constrained, sdc, goals, record

The electrical failure is one net of the scan enable tree, which both modes
hold constant, so the flow's repair saw no slew there. The ECO stage now
swaps the driver of such a net to SLVT (`flow/slew_vt.tcl`, commit
acf3222), and `signoff run signoff/mta.toml --only
electrical,slack,parasitics,corners` on that layout gives:

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed (setup +8.4 ps func SS, hold +8.6 ps FF)
    PASS  corners      11 of 11 items passed

Release 1.4 is that layout. Its other checks were not run again on it: the
ECO changes the masters of two inverters and nothing else (same footprint,
pins and wires), and CI's equivalence, placement and own checks pass on it.

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes with the drain deadline, the crossing-to-crossing slot
opening and the neighbour rule, frozen; no stub of legal traffic lost and
F = 35 sustained in every bench run at six and three lanes; crossing
numbers and moves across refused frames and quick restarts; the latency
within 128 cycles in every bench run, `moves_latency` included; the bench
(12 runs in the sign-off, 8 directed runs in CI) with coverage and mutants;
both SDC modes; the layout at full size to a merged GDS with no router
violation, positive setup and hold slack in both modes at all three corners
and no slew over Liberty's limits; equivalence of the routed netlist with
the RTL; the scan shift through all 16 chains and MBIST on the routed
netlist; the hand-off views, their check (largest difference 1.51 ps) and
abstract, the pin order and the integration notes.

Open, each with its reason:

- No whole sign-off of the released layout has a verdict. The whole run on
  8b31949 fails electrical (mended by the ECO, see above) and had not
  ended its timing audits, so it gives no verdict.
  A whole run on acf3222 from a clean build needs about four hours on this
  machine, most of it in the two single-thread timing audits.
- Power and IR drop in the sign-off (`tool:` rows in `signoff/pending`).
  The limits take the kit views' placeholder clock power off each SRAM with
  a negative `power.macro_mw`, and the sign-off refuses any figure that is
  not above zero; sign-off 1.6d did the same again on release 1.4. Its
  power analysis runs and writes its instance table, but it gives no
  figures and runs no IR analysis. `make ir-check` stands in: the drop
  estimate on the same grid and feed points, cells at the instance powers
  of the sign-off's virus run and SRAMs at the specification's 1.2, 0.6 and
  1.5 mW. On release 1.4 it reads 10.9 mV (1.72%) on VDD and 9.3 mV
  (1.47%) on VSS against 2.4%, with the instance powers of the whole
  sign-off's virus run on 8b31949.
- Global routing ends with 8 tracks over on 8 gcell edges after the
  repairs, one each (3 on 3 after the first route); every edge has free
  tracks and detailed routing ends with no violation. The attempts on
  release 1.3's layout are in `runs/route-8.rst` to `runs/route-11.rst`:
  routing reserves per layer (kept), a density limit in the band gaps, a
  tree evened out after CTS, a wider hold margin at the tree, keeping the
  repair's buffers in place (kept), and scan order by clock tree
  (`SCAN_ORDER_BY_TREE=1`, off). None was tried again on this outline.
- Mutants: four survivors of the sign-off's draw lie in the new logic of
  the stub queue and reader (a vacancy test, the finished crossing's slot
  latch, and two terms of the write of an open slot's stub past the drain
  deadline); `runs/rtl-freeze.rst` gives why the bench misses each, and no
  test for them is written yet. The five older survivors stand as below.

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
  directed run and of moves, random, limits, streams, sustained and virus
  found no such cycle), so the write of an open slot's stub past the drain
  deadline is not exercised.

Nine mutants of the sign-off's draw survive in release 1.4 (26 of 30 and
15 of 20 caught, runs that hang counted as caught, against thresholds of
85% and 70%; `mutants.csv` of the whole run): four in the new logic,
listed under Open, and five that survived in releases 1.0 to 1.3 as well.
Each of those five was applied to a copy of the RTL and run against the
bench: one is equivalent (a header queue room test that is always true), one
changes only `out_data` words whose valid bit is low, and three (an AHB
bridge abort race that costs at most one wait state, a lane clock gate held
open, a reader issue forced on) change no port in any run. None can be
caught by a check that the specification supports, so they stand as listed.

The block is flat, so no flat timing across a hierarchy applies: the
sign-off times the whole block in one piece.

### RTL freeze

The RTL is frozen again at commit b7b30f4 (`runs/rtl-freeze.rst`); 1d437f8
changes two comments only, and synthesis gives the same netlist. Since the
freeze at 3b0a41d it mends four faults of function, each with a directed
bench run (Release 1.4). The first synthesis of the frozen RTL has 143,883
cells (30,453 registers), and the 66% rule gives a core of 250.992 x
179.280 um and a die of 255.312 x 183.600 um (46,875 um2). A later change
to `rtl/` needs a reason from a report, a review or a failing test, named
in its commit and in a run record.

### Power and IR drop

The virus vectors come from `scripts/power_virus.py`, which reads the
synthesized netlist and assigns stub, candidate, table and weight values
greedily by the load they switch, with a search of the candidate types on a
copy of the lane's accumulator, solver and dividers; the specification's
section "Power workloads" gives the method, and `runs/virus-1.rst` and the
record virus-2 (`runs/virus-2.rst`) give the attempts. Both workloads are measured over
crossings 4 to 12 of their bench runs, at SS on the routed netlist with
extracted parasitics (the whole sign-off for the virus, `make
power-sustained` for the sustained run), from the power check's instance
table, on release 1.4 (the virus on the whole sign-off's layout of
8b31949, which differs from release 1.4 in two inverters' masters):

| Workload | Standard cells | SRAMs, Liberty | Estimated drop VDD / VSS (`make ir-maps`) |
|---|---|---|---|
| virus | 90.36 mW | 148.2 mW | 10.9 mV / 9.3 mV |
| sustained | 74.88 mW | 147.7 mW | 10.3 mV / 8.9 mV |

The drop estimate takes the SRAMs at the specification's 31.2 mW in all,
not at their Liberty power. The maps below show each rail's drop in 2 um
squares, with the SRAMs outlined and the bump pads marked.

![Static drop of the virus](doc/ir_virus.png)

![Static drop of the sustained run](doc/ir_sustained.png)

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. On release 1.4's netlist
the proof took 76 s at 4 threads in CI, with the release's sign-off running beside it. The proof has these limits:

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
| `make eco` | SLVT recovery and timing repair on the routed database |
| `make final`, `make gds` | fill, extraction, final netlist, DEF and merged GDS; `make final` stops when `make check-routed` fails |
| `make check-routed` | router violations, worst setup and hold slack, unrouted nets and supply connections of the routed design |
| `make images` | layout pictures, `doc/layout.png` among them |
| `make check`, `make check-final` | floorplan and scan targets of the placed and routed design |
| `make check-vt-final`, `make xcheck-rtl`, `make scan-shift` | SLVT share, no unknown control output after reset, scan shift; `make ci-own-checks` runs these with their failing inputs |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make virus` | virus vectors from the synthesized netlist |
| `make latency-moves` | the bench's `moves_latency` run in the simulator, failing on a crossing over 128 cycles |
| `make bench-directed` | the directed runs `queue_drops`, `sustain_35`, `refused_numbering` and `quick_restart`, each at six and at three lanes, failing unless every run ends in BENCH PASS |
| `make latency-steps` | sparse_full with the bench's latency probe, split into the steps of the specification's latency budget |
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
hand-off views, the pin order, the `moves_latency` run, the directed runs and the
latency steps. A failed step does not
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

A router violation or negative slack passes as open when
`signoff/pending` lists a row for the `routing` or `slack` check; unrouted
nets and supply faults are never excused. `make check-routed-fails` shows
the check failing on a database with one wire, one VDD pin and the VSS
terminal taken off, on a router log and a DRC report with violations, on
negative slack and on a missing report. The sign-off's own routing and slack checks, which are
more thorough (opens, shorts, slack from its own extraction), run in
`make signoff`.

### Continuous integration

`.ci/run` installs what it needs and runs three lines of work side by side,
with thread counts pinned to share the 15 cores of the CI machine:

- the test command on 6 threads
- the directed bench runs at six and three lanes and the latency steps
  (seconds each), then the flow at full size on 6 threads, which stops on the routed design
  check, then the floorplan check and its failing inputs, the routed design
  check's failing inputs, the sign-off placement check of the routed design,
  equivalence of the routed netlist with the RTL, the own checks of the
  netlists with their failing inputs, and the bench's `moves_latency` run
  (`make latency-moves`); the equivalence check's failing input runs on 4
  threads beside these steps, once the flow has ended
- the early sign-off of the placed design on 3 threads, started when
  placement ends

The log of a step in the background is printed whole when the step ends,
and the run closes with a count of passed and failed steps.

Step times of a local run of `.ci/run` on a clean clone of 4f7209d with an
empty HOME, which passed all 14 steps in 1,364 s. It ran at a lower
priority beside the whole sign-off of release 1.4 (three jobs, its timing
audits among them) and the sustained power run:

| Step | Threads | Time |
|---|---|---|
| test command (bench, coverage, mutants), in the background | 6 | 812 s |
| directed bench runs and latency steps | 2 | 10 s |
| flow, synthesis to placement | 6 | 202 s |
| early sign-off, in the background from placement | 3 | 1,066 s |
| floorplan check and its failing inputs | 1 | 16 s |
| flow, placement to GDS with the routed design check | 6 | 859 s |
| routed design check's failing inputs, sign-off placement check | 1 to 6 | 49 s |
| `make equivalence-fails`, in the background from here | 4 | 271 s |
| `make equivalence` | 4 | 76 s |
| `make ci-own-checks` | 2 | 20 s |
| `make latency-moves` | 2 | 1 s |

The early sign-off and the broken netlist's equivalence run end last; the
clone's routed DEF equals release 1.4's (md5 5f7fb3ef). `make
latency-moves` failed at 130 cycles on the RTL before the ROB bypass, and
each directed run fails on the RTL of 3b0a41d, so both are seen failing on
a bad design.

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
