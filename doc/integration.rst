Tadcaster-MTA integration notes
===============================

The processor top carries six Tadcaster-MTA slices, one per 60 degrees of
phi. Each is the same flat block on ASAP7 with 28 SRAMs, about 139,000 placed
cells and 23,831 registers, clocked at 1.4031 GHz, with an AHB-Lite register
port on its own 400 MHz clock, full scan and memory BIST. The die is
237.168 x 170.640 um and the core 232.848 x 166.320 um, inset by 2.16 um on
every side (whole sign-off on route-5).

The figures come from run route-5 (commit 2137237), the last routed
database, which is not signed off (see Open items). We will replace them with
those of the final sign-off run, and those already known to change are marked
"to be filled from the final sign-off run".

Pins
----

Inputs are on the west edge, outputs on the east edge, and the AHB and test
ports on the north edge. The south edge has no pins. West and east pins are
on M4, north pins on M5. Each group is spread evenly over its span of the
edge, every pin on the nearest free track. Buses run bit 0 first, along the
west and east edges from south to north and along the north edge from west
to east.

=====  ====================  ====  ===============================================================
Edge   Span                  Pins  Order
=====  ====================  ====  ===============================================================
west   5% to 95% of height   348   ``stub0``, ``stub1``, ``rst_n``, ``clk``, ``bx_start``, ``bx_bc0``,
                                   ``stub2``, ``cand`` (valid before data)
east   20% to 80% of height  143   ``out_valid``, ``out_data``, ``out_last``, ``out_bx``
north  64% to 84% of width   115   ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
                                   ``hburst``, ``hprot``, ``hready``, ``haddr``, ``hwdata``,
                                   ``hreadyout``, ``hresp``, ``hrdata``
north  86% to 97% of width   35    ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ====================  ====  ===============================================================

The position of every pin is in the pin order file, doc/mta_pin_order.csv,
made by ``make pin-order`` from the routed DEF. On route-5 ``clk`` stands in
the middle of the west edge (y = 81.564 um), ``hclk`` at the west end of the
AHB group (x = 151.980 um) and ``scan_clk`` at the west end of the test group
(x = 204.348 um).

The block routes its signals on M1 to M7 and covers M8 and M9 with power
straps 2 um wide and 1 um apart, so the top has no track over a slice.

``doc/mta_pin_order.csv`` lists every pin by edge and its order along the
edge, counted from the south-west corner (west to east on the north edge,
south to north on the east and west edges), with the position of the pin
shape's centre in um and its layer. The supply straps follow as edge
``area``, ordered west to east. ``make pin-order`` regenerates the file from
the routed DEF, and ``make pin-order-check`` compares it with what the current
DEF gives.

Clocks
------

``clk`` (712.7 ps, 35 times the 40.08 MHz crossing rate) clocks the core and
its SRAMs. ``hclk`` (2.5 ns) is the fabric clock of the AHB port, clocks the
AHB slave and its half of the register bridge, and is asynchronous to
``clk``. ``scan_clk`` (10 ns) comes from the tester and replaces both while
``test_mode`` is 1. Where the top derives ``clk`` and ``hclk`` is not given.
Each
root passes a test multiplexer, one AND-OR cell near the pin, and clock gates
stand at each lane, the ROB, the AHB side and the MBIST controller. The
bridge is the only crossing between ``clk`` and ``hclk``, so the top need not
balance the two against each other.

The clock report of ``make final`` on route-5 gives the insertion delay from
the clock pin to the register clock pins (midway between early and late
arrival) and its spread over the registers:

=============  =========  ======================  =====  ======================  =====
Clock          Registers  Insertion at SS, ps     Skew   Insertion at FF, ps     Skew
=============  =========  ======================  =====  ======================  =====
``clk``        23,740     314.4 (304.4 to 333.0)  28.6   181.3 (173.7 to 194.1)  20.4
``clk`` SRAMs  28         309.8 to 348.7                 177.7 to 199.2
``hclk``       91         143.8 (142.4 to 144.7)  2.3    76.3 (75.4 to 77.1)     1.7
=============  =========  ======================  =====  ======================  =====

The port budgets count from the mean clock arrival at the registers, which
the sign-off computes for itself. The whole sign-off on route-5 read:

============  =====  ======  ======  ======  ======================================
Clock         Mode   SS, ps  TT, ps  FF, ps  Port registers from the mean at SS
============  =====  ======  ======  ======  ======================================
``clk``       func   314.5   229.8   182.1   16.7 ps (at most 35.6), 474 registers
``hclk``      func   144.9   100.9   76.8    1.2 ps (at most 125), 87 registers
``scan_clk``  shift  376.4   274.2   216.2   156.3 ps (at most 500), 5,266 registers
============  =====  ======  ======  ======  ======================================

The top must therefore clock the track finders, the stub receivers and the
global sorter at the moment the block's registers see the edge, not the
moment the edge reaches the ``clk`` pin. In the top's clock tree the ``clk``
pin of a slice is a sink with an insertion delay of 314.5 ps at SS and
182.1 ps at FF, and the balance must hold at both corners because the figure
moves by 132 ps between them. The same applies to ``hclk`` against the AHB
master and to ``scan_clk`` against the tester, where the budgets leave more
room. The six slices share one layout, so their pins need the same latency.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB side. The specification
sets no order between them, and either may be asserted alone at any time
(Tadcaster-MTA interface, section Resets alone). The minimum width of either
reset is not given.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so the core leaves reset on the second rising ``clk`` edge
after ``rst_n`` rises. The core's control state is reset synchronously from
the synchronizer, so ``clk`` must run while ``rst_n`` is low. The functional
constraints bound ``rst_n`` to the synchronizer by one core period (712.7 ps)
with no hold check, so the top can drive it from any clock. In test mode the
synchronizer is bypassed and the tester drives ``rst_n`` in step with
``scan_clk``.

A core reset alone has this effect:

- Frame, tag, crossing number, queues, hit bits, lane pipelines, ROB regions,
  counters and registers return to their reset values, so ``CTRL.RUN`` is 0.
  The SRAMs, calibration tables included, keep their contents.
- ``out_valid`` and ``out_last`` are 0 from the first ``clk`` edge of the
  reset. The streams are ignored until the first accepted ``bx_start`` after
  software has set ``CTRL.RUN`` again.
- The AHB side sees the core reset through a synchronizer. From then until
  two ``hclk`` cycles after the core leaves reset, every transfer that needs
  the core ends in ERROR. A transfer in flight ends in ERROR, and a register
  write in flight may or may not have been done, so software writes it again.

``hresetn`` is synchronous to ``hclk``, as AHB-Lite defines it, and is timed
as an AHB input. It resets the AHB slave and the ``hclk`` half of the bridge
directly, and ``hreadyout`` is 1 during the reset. An AHB reset alone leaves
the core running. The core half of the bridge sees the reset through a
synchronizer, returns to idle and drops a read result that was not taken,
while a register write that had already reached the core is done. A transfer
in the first ``hclk`` cycle after ``hresetn`` rises is taken as usual.

Port budgets
------------

The budgets are the specification's and count from the mean clock arrival
at the block's registers (see Clocks). An input delay is the latest time
after that edge at which the top may present data at the pin, and an output
delay is the time that the top needs from the pin to its capturing register.
The minimum delays are 0, so the top must not change an input before the
edge.

=====  ========  ==================  ============================================================
Edge   Clock     Functional, ps      Ports
=====  ========  ==================  ============================================================
west   ``clk``   input 330 / 0       ``bx_start``, ``bx_bc0``, ``stub*``
west   ``clk``   input 250 / 0       ``cand_valid``, ``cand_data``
east   ``clk``   output 290 / 0      ``out_valid``, ``out_data``, ``out_last``, ``out_bx``
north  ``hclk``  input 1100 / 0      ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
                                     ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
north  ``hclk``  output 1100 / 0     ``hreadyout``, ``hresp``, ``hrdata``
north  ``clk``   both 214 / 0        ``scan_in[14:0]``, ``scan_out[14:0]``
north  ``hclk``  both 750 / 0        ``scan_in[15]``, ``scan_out[15]``
west   none      at most 712.7       ``rst_n``, with no hold check
north  none      held at 0           ``test_mode``, ``scan_en``
=====  ========  ==================  ============================================================

In shift mode ``test_mode`` and ``scan_en`` are held at 1, and every other
port, ``rst_n`` included, has 3000 / 0 ps against ``scan_clk``.

The inputs were timed as driven by ``BUFx4_ASAP7_75t_R`` and the outputs into
5 fF. The top must drive each input at least that strongly and load each
output with no more, which in practice puts a buffer beside every output pin.
The whole sign-off on route-5 met every budget, with 111.0 ps of output
setup slack at SS and 58.9 ps of output hold slack at FF.

Bumps and power grid
--------------------

Power comes from a 50 um bump array with VDD and VSS alternating as a
checkerboard. Each bump lands on M9 over a 16 um pad and feeds three points
5 um apart on every M9 strap of its net that lies wholly under the pad. The
M9 straps run north to south and, like those on M8, are 2 um wide and 1 um
apart, so each net has a strap every 6 um (Tadcaster-MTA specification,
section Power grid).

The offset of the array is a choice of the block. At present
``flow/bumps.tcl`` centres it on the die, which gives 15 bumps in three rows
of five, 7 VDD and 8 VSS. ``signoff/mta.bumps.toml`` lists them with 51 VDD
and 57 VSS feed points. Positions are in um from the die's south-west corner:

=========  ======  ======  =======  =======  =======
y \\ x     18.584  68.584  118.584  168.584  218.584
=========  ======  ======  =======  =======  =======
135.320    VSS     VDD     VSS      VDD      VSS
85.320     VDD     VSS     VDD      VSS      VDD
35.320     VSS     VDD     VSS      VDD      VSS
=========  ======  ======  =======  =======  =======

The outer bumps are 18.584 um from the west and east edges and 35.320 um from
the south and north edges. The top's array must continue the block's, so
each slice's die centre must sit on a VDD site of the top's 50 um grid. Two
slices then stand apart by multiples of 50 um in x and in y, and the two
multiples add up to an even number. The pattern is symmetric about the die
centre, so a mirrored slice keeps every bump on its net. A change of outline
moves the bumps, and ``make bumps`` then writes a new list, which the
sign-off compares with the floorplan's.

IR drop
-------

The specification's limit is 3% static drop per rail at 1.25 times the
virus power, which is 18.9 mV at 0.63 V, or 2.4% (15.1 mV) at the virus power
itself, since static drop scales with current. The drops of the levels add,
so the limit has to be shared between the block and the top. The
specification gives the block the whole of it, split as 11 mV from the pads
through M9 and M8, 3 mV through M7 to M5 and 1 mV below, and gives the top no
share. Until the limit is shared out, the top's grid, bumps and package have
what the block leaves. The sign-off takes the block's feed points as ideal
supplies, so its figure covers only the drop below them.

Drops at 1.25 times the virus power, in mV and in % of 0.63 V:

====  ===========  ===============  =============  ==========================================
Rail  Limit        Block, estimate  Top, estimate  Block and top, sign-off
====  ===========  ===============  =============  ==========================================
VDD   18.9 (3%)    15.0 (2.38%)     3.9 (0.62%)    to be filled from the final sign-off run
VSS   18.9 (3%)    14.5 (2.30%)     4.4 (0.70%)    to be filled from the final sign-off run
====  ===========  ===============  =============  ==========================================

The estimate is ``make ir-estimate`` on route-5 at the specification's SRAM
powers (1.2 mW a 256x32, 0.6 mW a 32x46, 1.5 mW a 64x64) and the cell powers
of the virus run. It read 12.0 mV (1.91%) on VDD and 11.6 mV (1.84%) on VSS at
the virus power, and the table scales that by 1.25. The whole sign-off on
route-5 read 25.9 mV (4.11%) on VDD and 21.8 mV (3.46%) on VSS at a header
register file of lane 0, because it added the specification's SRAM powers to
the kit views' own Liberty power and took 179 mW of SRAMs where the
specification takes 31.2 mW. The sign-off limits now subtract the views'
clock power. The drop maps (``doc/ir_virus.png``, ``doc/ir_sustained.png``)
come from route-5 and are to be remade from the final sign-off run.

Power
-----

Both workloads are bench runs at full load, 24 candidates of eight stubs a
crossing, measured at SS on the routed netlist with extracted parasitics over
crossings 4 to 12. ``virus`` has values chosen to toggle the heaviest nets,
``sustained`` has realistic ones.

=============================  ========  ========  ==========  ========  =========================================
Run on route-5                 Total     Cells     Clock tree  SRAMs     Final run
=============================  ========  ========  ==========  ========  =========================================
virus, whole sign-off          279.1 mW  99.85 mW  16.0 mW     179.3 mW  to be filled from the final sign-off run
sustained, power-sustained     263.4 mW  84.56 mW  16.0 mW     178.9 mW  to be filled from the final sign-off run
=============================  ========  ========  ==========  ========  =========================================

The cells column holds every standard cell, the clock tree included, and the
sustained run is ``make power-sustained``. On route-5 the SRAM column is the
kit views' Liberty power plus the specification's figures, so the SRAM power
and the totals will change. The virus draws 1.181 times the sustained run's standard-cell power (``make
virus-ratio`` on route-5), against the 1.2 that the specification asks for.

Scan
----

With ``test_mode`` at 1 both clock roots take ``scan_clk`` and ``rst_n``
bypasses the reset synchronizer. ``scan_en`` at 1 shifts the chains and
enables every clock gate. In functional mode the top must hold both at 0.
Every flop except the synchronizers' first stages is on a chain. The chains
are stitched after global placement along a serpentine over the core, and
the flow writes their order from ``scan_in`` to ``scan_out`` to
``build/mta/scan_chains.txt``. Each ``scan_out`` is driven by a buffer beside
the last flop of its chain.

Every flop passes its inverted output to the next, so a chain of odd length
delivers the complement of what was shifted in. ``make scan-shift`` shifts
every chain of the routed netlist and checks its length and polarity.

========  =============  ========  =========  ==========
Chains    Flops a chain  Domain    Shift      Polarity
========  =============  ========  =========  ==========
0 to 5    1,583          ``clk``   10 ns      inverted
6 to 14   1,582          ``clk``   10 ns      as shifted
15        89             ``hclk``  10 ns      inverted
========  =============  ========  =========  ==========

The lengths are those of route-5, so a full load takes 1,583 shift cycles
(15.8 us). Only the functional and shift modes are constrained, and
no capture mode or test pattern set is given.

MBIST
-----

The MBIST controller runs March C- over all 28 SRAMs at once on ``clk``.
Software starts it over AHB and reads the result from these registers
(Tadcaster-MTA interface, sections Registers and MBIST):

=======  ===============  ======  =====================================================================
Address  Register         Access  Fields for MBIST
=======  ===============  ======  =====================================================================
0x004    ``CTRL``         RW      bit 0 ``RUN``, bit 1 ``MBIST_START`` (write 1, reads 0)
0x008    ``STATUS``       RO      bit 1 ``IDLE``, bit 2 ``MBIST_BUSY``, bit 3 ``MBIST_DONE``, bit 4
                                  ``MBIST_PASS``
0x00C    ``MBIST_FAIL0``  RO      fail bits 31:0
0x010    ``MBIST_FAIL1``  RO      fail bits 63:32, 0 at six lanes
=======  ===============  ======  =====================================================================

- Stop the block by writing ``CTRL.RUN`` as 0 and waiting for
  ``STATUS.IDLE``.
- Write ``CTRL`` with ``MBIST_START`` at 1 and ``RUN`` at 0. The write ends
  in ERROR if the block is not stopped or if ``RUN`` is 1 in the same word.
- Poll ``STATUS`` until ``MBIST_DONE`` is 1. Meanwhile ``MBIST_BUSY`` is 1,
  ``IDLE`` stays 1 and a write of ``RUN`` ends in ERROR.
- ``MBIST_PASS`` is 1 when no SRAM failed, and otherwise the fail bits name
  the SRAMs. ``MBIST_DONE`` and the fail bits hold until the next start or a
  core reset.
- Load the calibration tables again, since the test overwrites every SRAM.

=====  ====================================================
Bits   SRAM, at six lanes
=====  ====================================================
5:0    calibration table of subsystem s, copy k, at 2s + k
17:6   stub bank b of lane l, at 6 + 2l + b
23:18  header SRAM of lane l, at 18 + l
27:24  ROB SRAM 0 to 3
=====  ====================================================

In bench run ``mbist`` of the whole sign-off on route-5 the test finished
within 2,757 ``clk`` cycles of its start (``STATUS`` polled every 200
cycles), on the RTL and on the routed netlist.

SRAM timing views
-----------------

The kit gives the SRAMs (``fakeram7_256x32``, ``fakeregfile_32x46`` and
``fakeregfile_64x64``) a typical Liberty view only, and the flow uses that
one view at SS and at FF. Both constraint files derate the SRAMs' delays by
10% each way (0.90 early, 1.10 late), against 5% for the standard cells.
Every figure that rests on these views is an estimate:

- Slack on paths that touch an SRAM. The bank read takes 218 ps of access in
  the view, 240 ps derated.
- The SRAMs' minimum period, met with 555.7 ps of slack in the whole
  sign-off on route-5.
- The SRAM power, and with it both workloads' totals and the IR drop.

The worst setup path of route-5 at SS (+16.6 ps, whole sign-off) lies in the
accumulator of lane 2 with no SRAM on it. At TT and FF the worst setup paths
start at the read data of a calibration table. The kit has no layout of
these SRAMs, so the GDS holds them as empty cells and the sign-off's LVS and
DRC take them as black boxes from their LEF.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/mta/handoff/`` from the
final stage of the build, together with ``manifest.txt``, which gives every
file's size, sha256, the stage that made it and the commit of the checkout.
The views are not kept in the repository.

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

Own check of the views
----------------------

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

What the check does not cover
-----------------------------

- The check compares the SS model only. The TT and FF models come from the same
  script and are not compared with flat timing.
- Output arcs (clock to output) are not compared.

Open items
----------

- The latency from a crossing's last input to its ``out_last`` is 136 cycles
  in bench run ``sparse_full`` against the specification's 128, and stands
  in the sign-off's pending list (Tadcaster-MTA design review, R15). Until it
  is closed the top cannot count on 128 cycles.
- Two single-lane stub bursts in adjacent frames drop 21 of 64 stubs, which
  ``QUEUE_DROPS`` counts (design review, R13).
- The IR check of the whole sign-off on route-5 failed at 4.11% and 3.46%
  because it took the SRAMs at their Liberty power plus the specification's
  (design review, R19). The limits have changed since and the rows have left
  the pending list, so the outcome is to be filled from the final sign-off
  run.
- The virus draws 1.181 times the sustained run's standard-cell power
  against 1.2 (design review, R20).
- Global routing on route-5 ended with 16 gcell edges over the adjusted
  capacity by one track at the ROB SRAMs' pin edge, and detailed routing
  ended with no violation.
