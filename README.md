# Tadcaster-MTA

Tadcaster-MTA is the muon timing and bunch-crossing arbiter of a Level-1
trigger processor. Every crossing it takes up to 24 track candidates and
their muon stubs from three subsystems, calibrates the stub times, fits each
candidate's time against path length for `t0` and `1/beta` in six fit lanes,
keeps the candidate, moves it to a neighbour crossing, flags it as slow or
vetoes it, and releases each crossing whole and in order through a reorder
buffer. It is one flat block on ASAP7 at 1.4031 GHz, with 28 SRAMs, an
AHB-Lite register port, full scan and memory BIST.

LAYOUT_PICTURE

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst` and the review of the plan in `doc/design_review.rst`.

## Targets

TARGETS_TABLE

## Status

STATUS_TEXT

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
| `make eqcheck` | equivalence of the last netlist with the RTL |
| `make signoff-early` | sign-off of constraints and taps on the placed design |
| `make signoff` | the whole sign-off |

`.ci/run` installs what it needs, runs the test command, the flow at full
size as far as it goes, the equivalence check, the early sign-off and the
floorplan check, and ends with a count of passed and failed steps.

Run records are in `runs/`: `runs/runs.csv` has one row a run and each
deciding run has a short record.
