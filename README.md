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

The routed block of release 1.2 (`make images`): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for the processor top in `doc/integration.rst`, with the pin order
in `doc/mta_pin_order.csv`.

## Release 1.2

Release 1.2 is the layout of commit b7eaefa. Against release 1.1 the RTL
gained the ROB bypass of design review R25, so a lane's last result that
moves into the crossing before no longer adds two cycles: the bench's
`moves_latency` run reads 123, 127 and 128 cycles, and CI runs it. With the
bypass the layout first missed setup by 7.6 ps at best; the cause was the
products' carry-propagate adders in the accumulator loop, which now add
their partial products through carry-save trees instead
(`runs/route-9.rst`). The RTL is frozen again at 3b0a41d
(`runs/rtl-freeze.rst`). Release 1.1 (05878fb) is described in
`runs/release-1.1.rst`.

A clean checkout of b7eaefa, with an empty HOME, ran `make signoff
RUN_NAME=release-1.2 SIGNOFF_RUN_FLAGS=--record` (`runs/release-1.2.rst`).
**The block is not signed off.** The whole sign-off ends `SIGNOFF OPEN`
with 26 checks passing and only `power` and `ir` open, on `tool:` rows: the
sign-off refuses the limits' SRAM powers. The `lock` check was not
applicable in the clean checkout, which has no lock files beside it; run
from this repository's usual place it passes (2 of 2).

`make signoff` ended with 27 steps passed and 2 failed: the virus ratio
(1.196) and the check of the hand-off timing model, whose SS figures at the
`hwdata` inputs differ from the netlist's timing by up to 17.4 ps against
6 ps (`runs/release-1.2.rst`). `make latency-moves` and the pin order check
passed.

The open items are:

- the sign-off refuses the limits' SRAM powers, so it measures no power and
  no IR drop; the drop estimate stands in and reads 1.64% and 1.55%;
- the virus draws 1.196 times the sustained run's standard-cell power
  against 1.2 in the release run; the vectors drawn since with the dividers
  in the lane copy reach 1.203 in the power check alone, which has not been
  repeated in a whole sign-off;
- global routing leaves 12 tracks over on 12 gcell edges, though detailed
  routing is clean;
- the hand-off SS timing model misses flat timing at 20 `hwdata` figures
  by up to 17.4 ps, against 6 ps.

## Targets

Measured on release 1.2 by the whole sign-off, the sustained power run of
`signoff/mta-sustained.toml`, the flow and the own checks named in the
table, all from the same `make signoff`. SRAM timing rests on the kit's
typical-only views, so paths through SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | sign-off setup +11.5 ps, slack 45 of 45 items in both modes at SS, TT and FF; flow +5.2 ps after extraction | met |
| hold at FF, 8 ps uncertainty | no negative slack | sign-off +9.0 ps; flow +9.4 ps | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | sign-off sdc 24 of 24, constrained 19 of 19 | met |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 122 in the sign-off's bench (sparse_full and streams), 88 (sustained); 123, 127 and 128 in `moves_latency`, where every lane's last result moves into the crossing before (`make latency-moves`, CI) | met, no margin in `moves_latency` |
| stubs of legal traffic | none lost | 0 lost in every run, the two-frame burst on every lane included | met |
| starting utilization | 66% | 66.00% | met |
| outline | 1.4:1, west and east short | core 248.400 x 177.660 um (1.398:1), die 252.720 x 181.980 um | met |
| pins | inputs west, outputs east, AHB and test north | all pins on their edges, none south (`make check-final`) | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 (`make check-final`) | met |
| scan | 15 balanced core chains, chain 15 on hclk | 2,013 to 2,014 flops a core chain, 89 on hclk; all 16 shift in the routed netlist (`make scan-shift`) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF; sign-off routing passes | met |
| router violations | none | 0 after detailed routing and after the routed repair; sign-off drc passes | met |
| global route overflow | none | 12 tracks on 12 gcell edges over the adjusted capacity after the repairs (3 on 3 after the first route), every edge with free tracks | open |
| synthesized cells | about 80,000 at six lanes | 138,590 (30,296 registers), 169,397 after routing | over the plan, under the limit of 160,000 |
| SLVT share | at most 28% of cells | 12.21% synthesized, 24.55% routed (`make check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`) | met |
| equivalence with the RTL | routed netlist | `make equivalence` proves `final.v` of release 1.2 (about 70 s); sign-off equiv and rtl pass | met |
| clock tree | | `clk` 379.0 ps insertion, 43.2 ps skew at SS; `hclk` 159.9 ps, 3.3 ps (`make final` clock report) | |
| IR drop at virus power | 2.4% per rail | sign-off refuses the limits' SRAM powers and runs no IR analysis; drop estimate 1.64% VDD, 1.55% VSS (`make ir-check`) | open (tool) |
| virus power | at least 1.2 times sustained standard-cell power | 88.33 mW against 73.87 mW, 1.196 (`make virus-ratio`); 88.90 mW, 1.203, with the vectors of record virus-2 in the power check alone | met in the power check alone, whole sign-off not repeated |

## Status

The whole sign-off of release 1.2 ends as follows (excerpt of its report;
`runs/signoff-release-1.2.txt` has every check line):

    PASS  rebuilt, size, placement, structure, grid, design, crossings, lvs
    PASS  equiv, electrical, parasitics, corners, coverage, macros, rtl, bench
    PASS  slack        45 of 45 items passed
    PASS  gatesim, routing, drc, mutants, clocks, exceptions, constrained, sdc, goals
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero [open: tool: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mta (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, levels, faults, record

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes with the new stub intake and the ROB bypass, frozen;
the latency within 128 cycles in every bench run, `moves_latency` included; the bench (12 runs in
the sign-off) with coverage and mutants; both SDC modes; the layout at full
size to a merged GDS with no router violation and positive setup and hold
slack in both modes at all three corners; equivalence of the routed netlist
with the RTL; the scan shift through all 16 chains and MBIST on the routed
netlist; the hand-off views and their abstract, the pin order and the
integration notes; the sign-off record, renewed from release 1.2's whole
run.

Open, each with its reason:

- Power and IR drop in the sign-off (`tool:` rows in `signoff/pending`).
  The limits take the kit views' placeholder clock power off each SRAM with
  a negative `power.macro_mw`, and the sign-off refuses any figure that is
  not above zero; sign-off 1.6d did the same again on release 1.2. Its power analysis runs and
  writes its instance table, but it gives no figures and runs no IR
  analysis. `make ir-check` stands in: the drop estimate on the same grid
  and feed points, cells at the instance powers of the sign-off's virus run
  and SRAMs at the specification's 1.2, 0.6 and 1.5 mW. It reads 10.3 mV
  (1.64%) on VDD and 9.8 mV (1.55%) on VSS against 2.4%.
- Virus power: 1.196 times the sustained run's standard-cell power
  (88.33 mW against 73.87 mW on release 1.2, with vectors drawn again from
  its netlist; 1.192 on release 1.1) against 1.2 (`runs/virus-1.rst`,
  design review R20). Three attempts were measured on route-5 (SRAM accesses through
  copies of sent words, a greedy search of value choices, a search of
  candidate types on a copy of the lane datapath); their best, 1.198, sent
  copies that the intake RTL's bound on legal traffic no longer allows.
  Both runs pay the same clock tree and most of the flops' clock-pin power.
  The generator now also steps the lane's dividers in its copy and searches
  the types again for their toggles, keeping the accumulator and solver
  toggles. Its vectors draw 88.90 mW, 1.203 times, measured by the power
  check alone on release 1.2's layout (record virus-2). The whole sign-off
  has not been run with them.
- Global routing ends with 12 tracks over on 12 gcell edges, one each, in
  the channels between the SRAM bands beside lanes 1 and 3 and at the header
  column. The first global route leaves 3; the incremental routes of the
  4,155 hold buffers that the repair after it adds leave the rest. Every
  edge has free tracks and detailed routing ends with no violation. A full
  global route of the repaired netlist with more passes left 10 and was not
  taken (`runs/route-8.rst`, `runs/route-9.rst`).

- Hand-off timing model: `make handoff-check` finds 20 figures of the SS
  model at the `hwdata` inputs on `hclk` that differ from the netlist's
  timing by more than 6 ps, up to 17.4 ps in hold (`hwdata[21]`) and 12.0 ps
  in setup (`hwdata[23]`); release 1.1's model was within 1.42 ps. The
  cause has not been looked into. The top must take these inputs from flat
  timing until it is mended (`runs/release-1.2.rst`).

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

Five mutants of the sign-off's draw survive in release 1.2, the same as in
releases 1.0 and 1.1 (27 of 30 and 18 of 20 caught). Each was applied to a copy of the RTL and run against the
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
record virus-2 give the attempts. Both workloads are measured over
crossings 4 to 12 of their bench runs, at SS on the routed netlist with
extracted parasitics (the whole sign-off for the virus, `make
power-sustained` for the sustained run), from the power check's instance
table, on release 1.2:

| Workload | Standard cells | SRAMs, Liberty | Estimated drop VDD / VSS (`make ir-maps`) |
|---|---|---|---|
| virus | 88.33 mW | 148.1 mW | 10.3 mV / 9.8 mV |
| sustained | 73.87 mW | 147.7 mW | 9.9 mV / 9.5 mV |

The committed vectors, drawn since with the dividers in the copy, draw
88.90 mW of standard cells and 148.1 mW of SRAMs on the same layout in the
power check alone, with an estimated drop of 10.3 mV on VDD and 9.8 mV on VSS.

The drop estimate takes the SRAMs at the specification's 31.2 mW in all,
not at their Liberty power. The maps below show each rail's drop in 2 um
squares, with the SRAMs outlined and the bump pads marked.

![Static drop of the virus](doc/ir_virus.png)

![Static drop of the sustained run](doc/ir_sustained.png)

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. On release 1.2's netlist
the proof took about 70 s at 4 threads. The proof has these limits:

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
hand-off views, the pin order and the `moves_latency` run. A failed step does not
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
- the flow at full size on 6 threads, which stops on the routed design
  check, then the floorplan check and its failing inputs, the routed design
  check's failing inputs, the sign-off placement check of the routed design,
  equivalence of the routed netlist with the RTL and its failing input, the
  own checks of the netlists with their failing inputs, and the bench's
  `moves_latency` run (`make latency-moves`)
- the early sign-off of the placed design on 3 threads, started when
  placement ends

The log of a step in the background is printed whole when the step ends,
and the run closes with a count of passed and failed steps.

Step times of a local run of `.ci/run` on a clean clone of b7eaefa with an
empty HOME, which passed all 12 steps in 1,167 s. It ran beside the flow of
`make signoff` for release 1.2, so its steps took longer than alone:

| Step | Threads | Time |
|---|---|---|
| test command (bench, coverage, mutants), in the background | 6 | 604 s |
| flow, synthesis to placement | 6 | 158 s |
| early sign-off, in the background from placement | 3 | 911 s |
| floorplan check and its failing inputs | 1 | 10 s |
| flow, placement to GDS with the routed design check | 6 | 649 s |
| routed design check's failing inputs, sign-off placement check | 1 to 6 | 52 s |
| `make equivalence` | 4 | 65 s |
| `make equivalence-fails` | 4 | 212 s |
| `make ci-own-checks` | 2 | 20 s |
| `make latency-moves` | 2 | 1 s |

The early sign-off sets the total. `make latency-moves` failed at 130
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
