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

Measured at 1104bc5, whose RTL is the current one, by the CI run of that
commit (flow figures from its reports, `make check` and the early sign-off)
and by the whole `signoff` run on the layout of run route-2, made from the
same RTL but for one calibration read-back line (`runs/route-2.rst`). SRAM
timing rests on the kit's typical-only views, so paths through SRAMs are
estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 1.4031 GHz (712.7 ps) | setup +0.5 ps after routing (flow, extracted); sign-off slack, setup and hold in both modes at SS and FF: 45 of 45 items pass | met |
| hold at FF, 8 ps uncertainty | no negative slack | +6.0 ps after routing (flow); sign-off slack as above | met |
| port budgets: 330/250/290 ps, AHB 1.1 ns | through the mean clock arrival | early sign-off: sdc 24 of 24, constrained 19 of 19 | met before routing |
| throughput | 24 fits a crossing | 24 (sustained and virus runs) | met |
| latency, last input to `out_last`, no contention | at most 128 cycles | 136 (sparse_full), 104 (sustained) | open |
| starting utilization | 66% | 66.01% | met |
| outline | 1.4:1, west and east short | core 232.8 x 166.3 um, 1.400:1 | met |
| pins | inputs west, outputs east, AHB and test north | 641 pins on their edges, none south | met |
| macros | R0 or MY, flush or 14 um from the edge, channels of 5 um | all 28 | met |
| scan | 15 balanced core chains, chain 15 on hclk | 1,582 to 1,583 flops a core chain, 89 on hclk; all 16 shift in the routed netlist (`make scan-shift`) | met |
| signal layers | M1 to M7 | M1 to M7 in the routed DEF | met |
| router violations | none | 0 after detailed routing | met |
| global route overflow | none | 13 gcell edges over by one track | open |
| synthesized cells | about 80,000 at six lanes | 119,285 (23,831 registers) | over the plan, under the limit of 160,000 |
| SLVT share | at most 28% of cells | 10.3% synthesized, 23.7% routed (`make check-vt`, `check-vt-final`) | met |
| control outputs after reset | never unknown | known in RTL and synthesized netlist (`make xcheck-rtl`, `xcheck-synth`) | met |
| equivalence with the RTL | routed netlist | proved on `final.v` of the flow at 1ab338d in 53 s at 4 threads (`make equivalence`) | met |
| clock tree | | `clk` 325.7 ps insertion, 28.5 ps skew at SS; `hclk` 141.6 ps, 1.5 ps | |
| IR drop at virus power | 2.4% per rail | route-2: 5.93% VDD, 6.60% VSS, at SRAMs | open |
| virus power | at least 1.2 times sustained | not measured | open |

## Status

The block is not signed off. The whole `signoff` run on the layout of
route-2 gave these lines before it was ended, with clocks, sdc, constrained,
exceptions, goals and record not yet reported (excerpt; the run is recorded
in `runs/route-2.rst`):

    PASS  design, size, structure, crossings, bench, coverage, mutants, gatesim
    PASS  equiv, rtl, placement, macros, grid, routing, lvs, drc
    PASS  slack        45 of 45 items passed
    PASS  corners, parasitics, power
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.9348 % (at most 2.4), 37.4 mV at u_calib.g_table[0].u_table.u_sram
            fail drop/VSS: 6.596 % (at most 2.4), 41.6 mV at g_lane[4].u_lane.u_headers.u_sram

Closed: the specification, interface and review table; the reference model;
the RTL at six lanes; the bench (12 runs) with coverage and mutants; both SDC
modes in the early sign-off; the flow at full size to a merged GDS with no
router violation and positive setup and hold slack; equivalence of the
routed netlist with the RTL.

Open:

- Latency: 136 cycles against 128 (review finding R15), listed in
  `signoff/pending`.
- The two-frame stub burst of review finding R13 drops 21 stubs.
- IR drop: 5.9% and 6.6% against 2.4%, worst at the SRAMs, whose M4 supply
  bars reach the grid only through thin M5 straps.
- `scan_clk` had no port buffer in route-2; the flow now adds one (present
  in the CI run's netlist), not yet judged by a whole sign-off run.
- The power workload is the bench's hand-chosen virus run; the generated
  virus, its ratio to the sustained run and the IR maps are not done.
- Global routing ends with 13 gcell edges over by one track at the ROB
  SRAMs' pin edge; detailed routing clears them.

The block is flat, so no flat timing across a hierarchy applies.

### Equivalence

`make equivalence` proves the flow's last netlist, `build/mta/final.v`
(routed, scan chains stitched), equal to the RTL. We ran it on the netlist
of the full-size flow at 1ab338d (138,862 cells, 23,840 registers): all 177
outputs and the 1,986 SRAM pins agree, in 53 s and 2.5 GB at 4 threads. The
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
when the checker finds a difference at `out_data[3]` (a trace of six frames,
200 s). A gate swapped deep in the fit solver of lane 3 of the placed
netlist ended with no answer after 15 minutes, which fails
`make equivalence` too. The job is described in `tools/README.rst`.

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
| `make equivalence` | equivalence of the routed netlist `build/mta/final.v` with the RTL |
| `make equivalence-fails` | the same check on a netlist with one gate swapped, which must fail |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `make signoff` | the whole sign-off |

`.ci/run` installs what it needs, runs the test command, the flow at full
size as far as it goes, the equivalence check and its failing input, the
early sign-off and the floorplan check, and ends with a count of passed and
failed steps.

Run records are in `runs/`: `runs/runs.csv` has one row a run and each
deciding run has a short record.
