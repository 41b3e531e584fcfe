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

The routed block of release 1.3 (`make images` on its build): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for the processor top in `doc/integration.rst`, with the pin order
in `doc/mta_pin_order.csv`.

## Release 1.3

Release 1.3 is the layout of commit 291e38f. Against release 1.2 the RTL,
the synthesized netlist and the layout up to global routing are the same;
the repair after global routing keeps the buffers in place, so global
routing ends at 5 gcell edges over instead of 12 (`runs/route-10.rst`).
The release also carries the virus vectors of record virus-2 and the
bench's mended draw order, stream driver and shuffle (Status). Release 1.2
(b7eaefa) is described in `runs/release-1.2.rst`.

A clean checkout of 291e38f, with an empty HOME, ran `make signoff
RUN_NAME=release-1.3 SIGNOFF_RUN_FLAGS=--record` (`runs/release-1.3.rst`).
**The block is not signed off.** That first whole sign-off stopped before its shift-mode timing audit had reported. It was run again from 09:01 on the same build (the clone checked out at 3653d41, whose later changes are documents and run records only, so no stage was rebuilt); at 14:20, when these files were last written, its shift-mode audit was still running, so `clocks`, `exceptions`, `constrained`, `sdc`, `goals` and `record` had not reported. Of the checks that had, 21 pass (slack 45 of 45, drc, lvs, routing, gatesim, equiv, rtl, bench, coverage, mutants among them), `lock`, `frozen` and `antenna` are not applicable, and only `power` and `ir` are open, on `tool:` rows: sign-off 1.6d again refuses the limits' SRAM powers. No `report.json` and no renewed `runs/signoff.csv` exist for this release; the record stays release 1.2's.

The own checks of `make signoff` were run as steps in the same build while the sign-off's last audit ran: 22 passed (with `gds` and `handoff` of `make signoff` itself, 24), and 2 failed: the check of the hand-off timing model (20 `hwdata` figures up to 17.5 ps off, against 6 ps) and the pin order check, only on its header, which named release 1.2's DEF (the file is written again from release 1.3; the pins are the same, and the check passes on it). `make virus-ratio` and its failing inputs need the sign-off's report and were not run; the power instance tables that it reads give 88.32 mW against 73.34 mW of standard cells, 1.204.

The open items are:

- the whole sign-off of release 1.3 has no verdict yet: in both runs six
  checks had not reported when the files were written (each run's two
  single-thread timing audits take over four hours together on this
  machine), and the record was not renewed; `make virus-ratio` waits on it;
- the sign-off refuses the limits' SRAM powers, so it measures no power and
  no IR drop; the drop estimate stands in and reads 1.63% on VDD and 1.55% on VSS;
- global routing leaves 5 tracks over on 5 gcell edges, though detailed
  routing is clean; five ways of removing them were tried and dropped
  (`runs/route-8.rst` to `runs/route-11.rst`);
- the hand-off SS timing model misses flat timing at 20 `hwdata`
  figures by up to 17.5 ps, against 6 ps: the place and route tool's
  timer reads one AO32x1 arc there differently from the sign-off's, and the
  open timer's own model is scalar and further off (integration notes, Own
  check of the views).

## Targets

Measured on release 1.3 by the whole sign-off, the sustained power run of
`signoff/mta-sustained.toml`, the flow and the own checks named in the
table, all on the build of the same `make signoff`. SRAM timing rests on
the kit's typical-only views, so paths through SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | worst setup +10.4 ps in the slack check's reports (func, SS), slack 45 of 45 items in both modes at SS, TT and FF; flow +4.6 ps after extraction | met |
| hold at FF, 8 ps uncertainty | no negative slack | worst +6.5 ps in the slack check's reports (shift, FF, an input port); flow +9.0 ps | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | sign-off sdc and constrained had not reported; hand-off constraints read back alone at SS and FF with positive slack | not judged in this release |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 122 in the sign-off's bench (sparse_full and streams), 88 (sustained); 123, 127 and 128 in `moves_latency`, where every lane's last result moves into the crossing before (`make latency-moves`, CI) | met, no margin in `moves_latency` |
| stubs of legal traffic | none lost | 0 lost in every run, the two-frame burst on every lane included | met |
| starting utilization | 66% | 66.00% | met |
| outline | 1.4:1, west and east short | core 248.400 x 177.660 um (1.398:1), die 252.720 x 181.980 um | met |
| pins | inputs west, outputs east, AHB and test north | all pins on their edges, none south (`make check-final`) | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 (`make check-final`); sign-off macros 15 of 15 | met |
| scan | 15 balanced core chains, chain 15 on hclk | 2,013 to 2,014 flops a core chain, 89 on hclk; all 16 shift in the routed netlist (`make scan-shift`) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF; sign-off routing passes | met |
| router violations | none | 0 after detailed routing and after the routed repair; sign-off drc passes | met |
| global route overflow | none | 5 tracks on 5 gcell edges over the adjusted capacity after the repairs (3 on 3 after the first route), every edge with free tracks | open |
| synthesized cells | about 80,000 at six lanes | 138,590 (30,296 registers), 168,616 standard cells in the routed netlist after routing | over the plan, under the limit of 160,000 |
| SLVT share | at most 28% of cells | 12.21% synthesized, 23.66% of 168,616 routed standard cells (`make check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`) | met |
| equivalence with the RTL | routed netlist | `make equivalence` proves `final.v` of release 1.3 (about 105 s); sign-off equiv and rtl pass | met |
| clock tree | | `clk` 378.9 ps insertion, 41.6 ps skew at SS; `hclk` 160.3 ps, 3.8 ps (`make final` clock report) | |
| IR drop at virus power | 2.4% per rail | sign-off refuses the limits' SRAM powers and runs no IR analysis; drop estimate 1.63% on VDD and 1.55% on VSS (`make ir-check`) | open (tool) |
| virus power | at least 1.2 times sustained standard-cell power | 88.32 mW against 73.34 mW, 1.204, from the power instance tables; `make virus-ratio` not run (needs the sign-off report) (`make virus-ratio`) | met by the tables, check not run |

## Status

The whole sign-off of release 1.3 stands as follows (excerpt of its
output; `runs/signoff-release-1.3.txt` has every check line reported):

    (check lines of the second run as far as reported at 14:20; it had not ended)
    PASS  rebuilt, size, design, placement, structure, grid, crossings, lvs, equiv
    PASS  macros, electrical, parasitics, corners, coverage, bench, rtl, routing
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24, drc 3 of 3, mutants 2 of 2
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero [open: tool: ...]
    N/A   lock, frozen, antenna
    not reported: clocks, exceptions, constrained, sdc, goals, record

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes with the new stub intake and the ROB bypass, frozen;
the latency within 128 cycles in every bench run, `moves_latency` included;
the bench (12 runs in the sign-off) with coverage and mutants; both SDC
modes; the layout at full size to a merged GDS with no router violation and
positive setup and hold slack in both modes at all three corners;
equivalence of the routed netlist with the RTL; the scan shift through all
16 chains and MBIST on the routed netlist; the hand-off views and their
abstract, the pin order and the integration notes; the virus ratio by the instance tables (1.204).

Open, each with its reason:

- Power and IR drop in the sign-off (`tool:` rows in `signoff/pending`).
  The limits take the kit views' placeholder clock power off each SRAM with
  a negative `power.macro_mw`, and the sign-off refuses any figure that is
  not above zero; sign-off 1.6d did the same again on release 1.3. Its
  power analysis runs and writes its instance table, but it gives no
  figures and runs no IR analysis. `make ir-check` stands in: the drop
  estimate on the same grid and feed points, cells at the instance powers
  of the sign-off's virus run and SRAMs at the specification's 1.2, 0.6 and
  1.5 mW. It reads 10.3 mV (1.63%) on VDD and 9.8 mV (1.55%) on VSS against 2.4%.
- Global routing ends with 5 tracks over on 5 gcell edges, one each, in the
  gaps between the SRAM bands and next to macro edges. The first global
  route leaves 3; the incremental routes of the 4,222 hold buffers that the
  repair after it adds leave the rest. Every edge has free tracks and
  detailed routing ends with no violation. Tried: routing
  reserves per layer (`runs/route-8.rst`, 306 to 4 edges, kept), and,
  dropped, a full global route of the repaired netlist
  with more passes (10 edges, `runs/route-9.rst`), and in
  `runs/route-10.rst` a density limit in the band gaps (3 edges, setup
  -37.5 ps), a tree evened out after CTS (13 edges) and a wider hold margin
  at the tree (8 edges, still 2,901 hold buffers after global routing).
  Keeping the buffers that the repair after global routing finds in place
  took the overflow from 12 to 5 edges and was kept. Nine tenths of the
  hold buffers feed scan inputs, mostly on paths between two clock gates'
  trees, so the chains were put in order again by the tree after it was
  built (`runs/route-11.rst`, `SCAN_ORDER_BY_TREE=1`): 7,854 or 9,151 hold
  buffers instead of 11,871 and 164,720 or 165,139 cells instead of
  168,616, at positive setup and hold, but 12 edges over after global
  routing. It is off in the flow; the overflow edges stay in the channel
  beside the header column and in the band gap above lanes 0 and 1.
- Hand-off timing model: `make handoff-check` finds 20 figures of
  the SS model at the `hwdata` inputs on `hclk` that differ from the
  netlist's timing by more than 6 ps, up to 17.5 ps. The port
  buffer there drives two loads, so the AO32x1 gate behind it sees an input
  slew of 86 to 121 ps, where the place and route tool's timer reads its A2
  arc up to 17 ps off the open timer's; the sign-off's timer gives the open
  timer's figures exactly. The model asks for more hold and setup than the
  block needs there, so a top timed with it is safe at that cost. The open
  timer's own model was tried and is scalar and up to 31.6 ps under the
  netlist's hold, so it was not taken (integration notes, Own check of the
  views).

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

Five mutants of the sign-off's draw survive in release 1.3, the same as in
releases 1.0 to 1.2 (27 of 30 and 18 of 20 caught). Each was applied to a copy of the RTL and run against the
bench: one is equivalent (a header queue room test that is always true), one
changes only `out_data` words whose valid bit is low, and three (an AHB
bridge abort race that costs at most one wait state, a lane clock gate held
open, a reader issue forced on) change no port in any run. None can be
caught by a check that the specification supports, so they stand as listed.

The block is flat, so no flat timing across a hierarchy applies: the
sign-off times the whole block in one piece.

### RTL freeze

The RTL is frozen again at commit 3b0a41d, the last that changed `rtl/`
(`runs/rtl-freeze.rst`). Since the freeze at e011f37 it gained the ROB
bypass of design review R25, which holds the latency with a moved last
result to 128 cycles, and the carry-save accumulator, which the layout with
the bypass needed to meet setup (`runs/route-9.rst`). The first synthesis of
the frozen RTL has 138,590 cells (30,296 registers), and the 66% rule gives
a core of 248.400 x 177.660 um and a die of 252.720 x 181.980 um
(45,990 um2). A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit and in a run record.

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
table, on release 1.3:

| Workload | Standard cells | SRAMs, Liberty | Estimated drop VDD / VSS (`make ir-maps`) |
|---|---|---|---|
| virus | 88.32 mW | 148.1 mW | 10.3 mV / 9.8 mV |
| sustained | 73.34 mW | 147.7 mW | 9.8 mV / 9.4 mV |

The drop estimate takes the SRAMs at the specification's 31.2 mW in all,
not at their Liberty power. The maps below show each rail's drop in 2 um
squares, with the SRAMs outlined and the bump pads marked.

![Static drop of the virus](doc/ir_virus.png)

![Static drop of the sustained run](doc/ir_sustained.png)

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. On release 1.3's netlist
the proof took about 105 s at 4 threads, with the release's sign-off running beside it. The proof has these limits:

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

Step times of a local run of `.ci/run` on a clean clone of 84e379e with an
empty HOME, which passed all 12 steps in 2,189 s. It ran at a lower
priority beside the whole sign-off of release 1.3 (three jobs, its timing
audits and DRC among them), so its steps took longer than alone (the run on
b7eaefa, beside a flow, took 1,167 s):

| Step | Threads | Time |
|---|---|---|
| test command (bench, coverage, mutants), in the background | 6 | 738 s |
| flow, synthesis to placement | 6 | 310 s |
| early sign-off, in the background from placement | 3 | 1,879 s |
| floorplan check and its failing inputs | 1 | 21 s |
| flow, placement to GDS with the routed design check | 6 | 1,201 s |
| routed design check's failing inputs, sign-off placement check | 1 to 6 | 91 s |
| `make equivalence-fails`, in the background from here | 4 | 404 s |
| `make equivalence` | 4 | 124 s |
| `make ci-own-checks` | 2 | 39 s |
| `make latency-moves` | 2 | 0 s |

The early sign-off sets the total; the steps after the flow ended at
1,945 s. `make latency-moves` failed at 130
cycles on the RTL before the ROB bypass, so it is seen failing on a bad
design.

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
