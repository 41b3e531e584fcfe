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

The routed block (run route-5): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and the notes for the processor top in `doc/integration.rst`.

## Targets

Measured on the layout of run route-5 (commit 2137237, `runs/route-5.rst`)
by the whole `signoff` run recorded in `runs/signoff.csv`, the sustained
power run of `signoff/mta-sustained.toml`, and the own checks named in the
table. SRAM timing rests on the kit's typical-only views, so paths through
SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | setup +10.8 ps after routing (flow, extracted); sign-off slack: setup and hold in both modes at SS and FF, 45 of 45 items pass | met |
| hold at FF, 8 ps uncertainty | no negative slack | +9.6 ps after routing (flow); sign-off slack as above | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | sign-off sdc 24 of 24, constrained 19 of 19 | met |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 136 (sparse_full), 104 (sustained) | open |
| starting utilization | 66% | 66.01% | met |
| outline | 1.4:1, west and east short | core 232.8 x 166.3 um, 1.400:1 | met |
| pins | inputs west, outputs east, AHB and test north | all pins on their edges, none south (`make check-final`) | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 (`make check-final`) | met |
| scan | 15 balanced core chains, chain 15 on hclk | 1,582 to 1,583 flops a core chain, 89 on hclk; all 16 shift in the routed netlist (`make scan-shift`) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF; sign-off routing passes | met |
| router violations | none | 0 after detailed routing; sign-off routing and drc pass | met |
| global route overflow | none | 16 gcell edges over the adjusted capacity by one track, at the ROB SRAMs' pin edge | open |
| synthesized cells | about 80,000 at six lanes | 119,285 (23,831 registers) | over the plan, under the limit of 160,000 |
| SLVT share | at most 28% of cells | 7.72% synthesized, 24.69% routed (`make check-vt`, `check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`) | met |
| equivalence with the RTL | routed netlist | proved on `final.v` of route-5 (`make equivalence`) | met |
| clock tree | | `clk` 314.4 ps insertion, 28.6 ps skew at SS; `hclk` 143.8 ps, 2.3 ps (`make final` clock report) | |
| IR drop at virus power | 2.4% per rail | sign-off 4.11% VDD, 3.46% VSS with the SRAMs at their Liberty power plus the specification's; estimate 1.91% and 1.84% at the specification's SRAM powers | open |
| virus power | at least 1.2 times sustained standard-cell power | 99.85 mW against 84.56 mW, 1.181 (`make virus-ratio`) | open |

## Status

The block is not signed off. The whole sign-off on route-5 ends as follows
(excerpt of its report; `runs/signoff-route-5.txt` has every check line):

    PASS  lock, rebuilt, placement, size, design, structure, grid, equiv
    PASS  lvs, crossings, macros, coverage, rtl, bench, parasitics
    PASS  slack        45 of 45 items passed
    PASS  corners, power, routing, gatesim, drc, mutants, exceptions
    PASS  clocks, constrained, sdc
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row mta:electrical:port_buffers: remove the row
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.1133 % (at most 2.4), 25.9 mV at g_lane[0].u_lane.u_headers.u_sram (141.36, 10.704)
            fail drop/VSS: 3.4624 % (at most 2.4), 21.8 mV at g_lane[0].u_lane.u_headers.u_sram (141.36, 9.936)
    OPEN  goals        1 of 2 items passed
            fail bench_max_latency_cycles: 136 (at most 128) [open: ...]
    SIGNOFF FAIL mta (not signed off): 26 passed; failed: ir, electrical; open: goals

Sign-off slack is +16.6 ps setup and +9.5 ps hold; coverage is 99.8% of
lines and 99.3% of branches, and 86.7% of mutants are killed. The
`scan_out` buffers (design review R18) made `port_buffers` pass, so its
pending row was stale and has been removed, and the two `ir` items are now
listed in `signoff/pending` with their reason. Run again alone with the
new list on the same layout, `--only electrical` passed 13 of 13 items and
`--only power,ir` ended with power passing and `ir` OPEN. The whole run was
not repeated.

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes, frozen (below); the bench (12 runs) with coverage and
mutants; both SDC modes; the layout at full size to a merged GDS with no
router violation, positive setup and hold slack in both modes at both
corners, and every sign-off check passing or listed in `signoff/pending`;
equivalence of
the routed netlist with the RTL; the scan shift through all 16 chains; the
generated power virus and its run.

Open, each with its reason:

- IR drop. The sign-off adds the specification's SRAM powers to the SRAMs'
  own Liberty power, so its analysis takes 179 mW of SRAMs where the
  specification takes 31.2 mW, and reads 4.11% on VDD and 3.46% on VSS at
  a register file of lane 0 (`signoff/pending`). The limit states the SRAM
  powers in a way that the sign-off does not read as the specification
  means them. The drop estimate on the same grid, with the specification's
  SRAM powers and the cell powers of the sign-off's virus run, reads 1.91%
  and 1.84%; it stands in until the sign-off takes the SRAM powers as the
  specification gives them.
- Virus power: 1.181 times the sustained run's standard-cell power against
  1.2 (design review R20). Of the sustained run's 85 mW, the clock tree
  takes 16 mW in both runs and the flops' internal power, most of it at
  their clock pins, 36 to 39 mW, so the inputs move about half of it.
- Latency: 136 cycles against 128 in sparse_full (review finding R15),
  listed in `signoff/pending`.
- The two-frame stub burst of review finding R13 drops 21 stubs.
- Global routing ends with 16 gcell edges over the adjusted capacity by one
  track at the ROB SRAMs' pin edge; every edge has free tracks, and
  detailed routing ends with no violation.

The block is flat, so no flat timing across a hierarchy applies: the
sign-off times the whole block in one piece.

### RTL freeze

The RTL is frozen at commit 1104bc5, the last that changed `rtl/`
(`runs/rtl-freeze.rst`). Route-3 to route-5 are built from it. A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit and in a run record.

### Power and IR drop

The virus vectors come from `scripts/power_virus.py`, which reads the
synthesized netlist and assigns stub, candidate, table and weight values
greedily by the load they switch; the specification's section "Power
workloads" gives the method. Both workloads are measured over crossings 4
to 12 of their bench runs, at SS on the routed netlist with extracted
parasitics (whole sign-off for the virus, `make power-sustained` for the
sustained run):

| Workload | Total | SRAMs | Standard cells | Clock tree | Sign-off static drop, VDD / VSS |
|---|---|---|---|---|---|
| virus | 279.1 mW | 179.3 mW | 99.85 mW | 16.0 mW | 25.9 / 21.8 mV |
| sustained | 263.4 mW | 178.9 mW | 84.56 mW | 16.0 mW | 25.0 / 21.0 mV |

The virus draws 1.181 times the sustained run's standard-cell power, short
of 1.2. Both runs pay the same 16 mW of clock tree, and the flops draw
39 to 44 mW, much of it at their clock pins, which moves little with the
data, so the values reach only the rest. Choices tried on the layout before
route-5 gave 1.147 (a table path pair of 0 and 2047, chosen by load) and
1.171 and 1.184 (other weight nibbles), against 1.184 for the committed
vectors there.

The IR limit fails in the sign-off, which adds the specification's SRAM
powers (31.2 mW in all) to the SRAMs' own Liberty power (148 mW), so both
workloads carry 179 mW of SRAMs. `make ir-estimate` solves the same grid
from the same feed points with the cell powers of the virus run; it read
24.0 mV on VDD where the sign-off read 25.9. With the specification's SRAM
powers it reads 12.0 mV (1.91%) on VDD and 11.6 mV (1.84%) on VSS, inside
the 2.4% limit.

The maps below (`make ir-maps`) show each rail's drop from the sign-off
runs, in 2 um squares, with the SRAMs outlined. The drop is highest at the
south edge between the bumps and at the register files, which the
sign-off takes at 8.3 mW each.

![Static drop of the virus](doc/ir_virus.png)

![Static drop of the sustained run](doc/ir_sustained.png)

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. On the netlist of
route-5 the proof took 52 s at 4 threads (a local CI run of 2137237); on
route-4e it compared all 177 outputs and the 1,986 SRAM pins in 2.5 GB. The
proof has these limits:

- `scan_en` is held low and `scan_out` is left out, since the RTL ties it
  low; the chains themselves are checked by `make scan-shift`.
- `test_mode` is not held.
- Registers are matched by behaviour, not one to one, and every power-up
  state of the netlist must act as one of the RTL's.
- Pulses on clocks and resets are not looked for.
- The SRAMs are compared at their pins.

`make equivalence-fails` runs the same check on a copy in which the AND-OR
gate before the register of `out_data[3]` is an OR-AND gate. It passes only
when the checker finds a difference at `out_data[3]` (about 3 minutes). A
gate swapped deep in the fit solver of lane 3 of a placed netlist ended with
no answer after 15 minutes, which fails `make equivalence` too. The job is
described in `tools/README.rst`.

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
| `make eco` | SLVT recovery on the routed database |
| `make final`, `make gds` | fill, extraction, final netlist, DEF and merged GDS; `make final` stops when `make check-routed` fails |
| `make check-routed` | router violations, worst setup and hold slack, unrouted nets and supply connections of the routed design |
| `make images` | layout pictures, `doc/layout.png` among them |
| `make check`, `make check-final` | floorplan and scan targets of the placed and routed design |
| `make check-vt-final`, `make xcheck-rtl`, `make scan-shift` | SLVT share, no unknown control output after reset, scan shift; `make ci-own-checks` runs these with their failing inputs |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make virus` | virus vectors from the synthesized netlist |
| `make power-sustained`, `make virus-ratio` | power of the sustained run, and the virus's ratio to it |
| `make ir-estimate`, `make ir-maps` | drop estimate on the routed grid, and maps of both workloads |
| `make handoff` | hand-off views in `build/mta/handoff/` with their manifest (`doc/integration.rst`) |
| `make handoff-check` | abstract against the routed DEF, SS timing model against the timed netlist |
| `make pin-order`, `make pin-order-check` | pin list for the processor top, `doc/mta_pin_order.csv` |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `make ci-placement` | sign-off placement check of the routed design |
| `make signoff` | build to GDS, the hand-off views, the whole sign-off, the sustained power run and every own check, with a summary |

Each own check has a `-fails` target that shows it failing on a bad input.

`make signoff` builds the design to the merged GDS and then runs the targets
named in `SIGNOFF_VIEWS` (empty until the hand-off views have a target), the
whole sign-off (`signoff run signoff/mta.toml -j 8`, reported in
`build/signoff/mta`), `make power-sustained`, and the own checks, each with
its failing input: the routed design check, the floorplan check of the
routed design, the clock report, the SLVT share, the X checks, the scan
shift, equivalence, the virus ratio and the IR maps. A failed step does not
stop the others, but nothing runs without a GDS. The target ends with the
lists of passed and failed steps and fails when any step failed. During its
build the routed design check only reports, so that the sign-off still
judges a layout with a router violation or negative slack; the check is
then judged again as a step.

### Routed design check

`make final` ends with `make check-routed`, so the flow stops on any of
these:

- a violation in the detailed router's last count or in its DRC report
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
  equivalence of the routed netlist with the RTL and its failing input, and
  the own checks of the netlists with their failing inputs
- the early sign-off of the placed design on 3 threads, started when
  placement ends

The log of a step in the background is printed whole when the step ends,
and the run closes with a count of passed and failed steps.

Step times that set this plan, from the local CI run of 2137237, which ran
the sign-off steps at 2 threads one after another (5,692 s in all), and
from single targets on the route-5 build:

| Step | Threads | Time | Run |
|---|---|---|---|
| test command (mutants 1,160 s of it) | 2 | 1,162 s | local CI of 2137237 |
| test command (mutants 862 s of it) | 3 | 864 s | this tree, alone |
| flow, synthesis to GDS | 6 | 489 s | local CI of 2137237 |
| early sign-off | 2 | 1,041 s | local CI of 2137237 |
| early sign-off | 3 | 977 s | route-5, alone |
| sign-off placement, routing and slack (now dropped) | 2 | 2,731 s | local CI of 2137237 |
| sign-off placement alone | 2 | 45 s | route-5 |
| `make check-routed`, `make check-routed-fails` | 1 | 3 s, 6 s | route-5 |
| `make equivalence`, `make equivalence-fails` | 4 | 52 s, 185 s | local CI of 2137237 |
| `make ci-own-checks` (scan shift 6 s) | 2 | 21 s | local CI of 2137237 |

Most of the early sign-off is two timing audits that run one after the
other, so more threads hardly shorten it. Placement ends about 4 minutes
in, so the early sign-off ends after about 20 minutes, and the flow with the
steps after it takes about 14. The mutants at 2 and 3 threads extrapolate to
about 9 minutes for the test command at 6. CI should therefore take about
21 minutes, set by the early sign-off; these are estimates from the times
above, and the whole CI at these thread counts has not been timed yet.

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
