Integration notes
=================

The processor top places six copies of the routed block. Each copy is a hard
macro of 237.168 x 170.640 um with its signal pins on the north, east and west
edges and its supply on M9. ``make handoff`` writes the views below into
``build/mta/handoff/`` from the final stage of the build, together with
``manifest.txt``, which gives every file's size, sha256, the stage that made it
and the commit of the checkout. The views are not kept in the repository.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mta.odb``, ``mta.def``
     - routed database in the place and route tool's format, and the same
       layout as DEF 5.8
   * - ``mta.gds``
     - merged GDS; the SRAM cells are empty, because the kit has no layout of
       its fakeram and fakeregfile macros
   * - ``mta.lef``
     - abstract: size, 641 signal pins on M4 (west and east) and M5 (north),
       VDD and VSS as 39 M9 straps each, and obstructions over the whole block
       on every layer in use, M8 and M9 included
   * - ``mta_ss.lib``, ``mta_tt.lib``, ``mta_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``mta.v``
     - routed netlist with the scan chains stitched
   * - ``mta.spef``
     - extracted parasitics of the routed block
   * - ``mta_func.sdc``, ``mta_shift.sdc``
     - the constraints of the functional and the scan shift mode

Parasitics
----------

The ASAP7 kit ships one set of extraction rules with a single RC model, so
there are no separate minimum and maximum RC corners. We hand over one SPEF,
and it serves SS, TT and FF alike. Each timing model was written from that
SPEF with the Liberty of its own corner.

Timing models
-------------

Each corner's model is written in a session of its own from the functional
constraints without their ``set_driving_cell`` lines, so that no driver delay is
counted into the arcs and a faster corner never takes the slow clock-to-output.
The models carry no clock uncertainty and the derates of the constraints (5% on
cells and nets, 10% on the SRAMs). Every input has arcs to one clock, 318 to
``clk`` and 55 to ``hclk``. Paths between the two clocks, which the constraints
bound with ``set_max_delay``, have no arcs in the models. The scan shift mode has no model; at the top
it is timed flat from the netlist, the SPEF and ``mta_shift.sdc``.

Note that ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` in
the block's constraints. The model turns that bound into an ordinary setup check
to ``clk`` from the clock port, with the clock latency counted: 15.3 ps at SS,
where the netlist needs 297.1 ps of the 712.7 ps bound. The top must keep its
own bound on ``rst_n`` rather than rely on that arc.

Constraints
-----------

The hand-off SDC files are written by the place and route tool after it has
read the block's constraints on the routed database. The port budgets are
plain numbers and count from one register clock pin each, named by
``-reference_pin``, which was taken nearest the mean clock arrival at SS. No
file is sourced, so any SDC reader takes them as they are. The written reasons
for the exceptions stay in ``constraints/``.

Pin order
---------

``doc/mta_pin_order.csv`` lists every pin by edge and its order along the
edge, counted from the south-west corner (west to east on the north edge,
south to north on the east and west edges), with the position of the pin
shape's centre in um and its layer. The supply straps follow as edge
``area``, ordered west to east. ``make pin-order`` regenerates the file from
the routed DEF, and ``make pin-order-check`` compares it with what the current
DEF gives.

Own check
---------

``make handoff-check`` compares the views with the layout:

- the abstract's size, pin names, directions and pin shapes with the routed
  DEF, every LEF shape lying on a shape of the same pin;
- each input's setup and hold in the SS model, at zero clock and data slew,
  with the hand-off netlist timed with its SPEF in the open timer, from the
  clock port with no input delay and no uncertainty, one clock at a time.

The allowed difference is 6 ps. On route-5 the largest was 0.50 ps in setup
(``hsize[2]``) and 5.45 ps in hold (``hready``). The three hold figures above
3 ps are AHB inputs into bus-clock registers, where the open timer reads one
AO32x1 arc about 5.5 ps slower than the place and route tool. The tool's own
flat timing of that path gives exactly the model's figure. Figures into the
core clock differ by at most 1.3 ps. ``make handoff-check-fails`` sees the
check fail on a pin moved by 0.5 um, a setup check made 10 ps larger, a missing
abstract and a model cut short.

``make handoff-check`` also reads each mode's hand-off SDC back alone in the
open timer, on the hand-off netlist and SPEF, at SS and FF. On route-5 that
gave these worst slacks, close to the flow's final report (+10.8 ps setup at
SS, +9.6 ps hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +11.32 ps
     - +13.50 ps
     - +205.28 ps
     - +9.65 ps
   * - shift
     - +9317.24 ps
     - +27.89 ps
     - +9497.01 ps
     - +10.56 ps

The read-back is seen to fail on the functional constraints with the helper's
``source`` line taken out.

Not covered
-----------

- The check compares the SS model only. The TT and FF models come from the same
  script and are not compared with flat timing.
- Output arcs (clock to output) are not compared.
