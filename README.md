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

The routed block (run route-2): 28 SRAMs, the clock nets in colour.

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst` and the review of the plan in `doc/design_review.rst`.

## Targets

Measured on the RTL of 1e1b56c: the layout figures are from run route-2
(`runs/route-2.rst`) and the sign-off lines from the whole `signoff` run on
that layout; bench figures from the test command at 1104bc5. SRAM timing
rests on the kit's typical-only views, so paths through SRAMs are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | setup slack +12.1 ps (flow, extracted); sign-off slack 45 of 45 items pass | met |
| hold at FF, 8 ps uncertainty | no negative slack | +8.5 ps functional, +8.6 ps shift (flow) | met |
| port budgets, 330/250/290 ps and AHB 1.1 ns | through the mean clock arrival | sign-off sdc passes in the early run | met before routing |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 136 (sparse_full), 104 (sustained) | open |
| starting utilization | 66% | 66.0% (floorplan check) | met |
| outline | 1.4:1, west and east short | 233.8 x 166.9 um core, 1.40:1 | met |
| pins | inputs west, outputs east, AHB and test north | floorplan check passes | met |
| signal layers | M1 to M7 | floorplan check on the routed DEF | met |
| router violations | none | 0 after detailed routing | met |
| synthesized cells | about 80,000 at six lanes | 121,796 | over the plan, under the limit of 160,000 |
| SLVT share | at most 28% of cells | 10.3% synthesized, 23.7% routed (`make check-vt`, `check-vt-final`) | met |
| IR drop at virus power | 2.4% per rail | not measured | open |
| virus power | at least 1.2 times sustained | not measured | open |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`) | met |

## Status

The block is not signed off. What is closed and what is open:

- Closed: the specification, interface and review table; the reference
  model; the RTL at six lanes; the bench (12 runs, all pass) with coverage
  and mutants passing; both SDC modes pass the early sign-off; the flow
  places, builds the clock tree, routes and streams a GDS at full size with
  no router violation and positive setup and hold slack.
- Open, listed in `signoff/pending` where the sign-off judges them: latency
  of 136 cycles against 128 (review finding R15); the two-frame stub burst of
  review finding R13, which drops 21 stubs; `scan_clk` reaches the test
  clock multiplexers without a port buffer (sign-off electrical); power, IR
  drop and the power virus have not been run; the equivalence check of the
  whole synthesized netlist with the RTL was inconclusive after 30 minutes
  (20,724 open points), so CI does not run it; the sign-off's own `equiv`
  and `rtl` checks pass on the routed netlist.
- The block is flat, so no flat timing across a hierarchy applies.
- The SRAM models are the kit's abstracts: timing through them is an
  estimate from a typical-only view with a 10% derate.

## Building and testing

The tools that the project needs are the sign-off command `signoff`,
Verilator, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. `build/` holds
every generated file; it may be a link to a cache folder.

The test command, which CI runs first:

    signoff run signoff/mta.toml --only lock,design,bench,mutants

`make test` runs it with its own output folder. The flow runs by stage, each
stage saving its database under `build/mta/`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/mta/synth/mta.v` |
| `make floorplan` | outline, pins, macros, taps, power grid, scan flops |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make check` | floorplan and scan targets of the placed design |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `make signoff` | the whole sign-off |

`.ci/run` installs what it needs, runs the test command, the flow at full
size as far as it goes, the equivalence check, the early sign-off and the
floorplan check, and ends with a count of passed and failed steps.

Run records are in `runs/`: `runs/runs.csv` has one row a run and each
deciding run has a short record.
