Tadcaster-MTA integration notes
===============================

The processor top carries six Tadcaster-MTA slices, one per 60 degrees of
phi. Each is the same flat block on ASAP7 with 28 SRAMs, 184,473 placed
standard cells (152,343 after synthesis) and 31,785 registers, clocked at
1.4031 GHz, with an AHB-Lite register port on its own 400 MHz clock, full
scan and memory BIST. The die is 260.064 x 186.840 um and the core
255.744 x 182.520 um, inset by 2.16 um on every side.

The outline, pins, bumps, clock tree and hand-off views are those of run
release-1.7 (layout of commit 5bae4e3, RTL frozen at c76cab0). The flow's
final report gives +1.1 ps of setup slack and +8.9 ps of hold slack, the
worst over both modes and corners (``runs/release-1.7.rst``). Figures
below that come from an earlier run are named with it.

Pins
----

Inputs are on the west edge, outputs on the east edge, and the AHB and test
ports on the north edge. The south edge has no pins. West and east pins are
on M4, north pins on M5. Each group is spread evenly over its span of the
edge, every pin on the nearest free track. Buses run bit 0 first, along the
west and east edges from south to north and along the north edge from west
to east.

=====  ====================  ====================  ====  ===============================================================
Edge   Span                  Pin centres, um       Pins  Order
=====  ====================  ====================  ====  ===============================================================
west   5% to 95% of height   y 9.564 to 176.988    348   ``stub0``, ``stub1``, ``rst_n``, ``clk``, ``bx_start``, ``bx_bc0``,
                                                         ``stub2``, ``cand`` (valid before data)
east   20% to 80% of height  y 37.692 to 148.860   143   ``out_valid``, ``out_data``, ``out_last``, ``out_bx``
north  64% to 84% of width   x 166.236 to 217.692  115   ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
                                                         ``hburst``, ``hprot``, ``hready``, ``haddr``, ``hwdata``,
                                                         ``hreadyout``, ``hresp``, ``hrdata``
north  86% to 97% of width   x 223.500 to 251.244  35    ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ====================  ====================  ====  ===============================================================

``clk`` stands near the middle of the west edge (y = 89.196 um), ``hclk`` at
the west end of the AHB group (x = 166.236 um) and ``scan_clk`` at the west
end of the test group (x = 223.500 um).

The block routes its signals on M1 to M7 and covers M8 and M9 with power
straps 2 um wide and 1 um apart, so the top has no track over a slice.

``doc/mta_pin_order.csv`` lists every pin by edge and its order along the
edge, counted from the south-west corner (west to east on the north edge,
south to north on the east and west edges), with the position of the pin
shape's centre in um and its layer. The 85 supply straps follow as edge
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
Each root passes a test multiplexer, one AND-OR cell near the pin, and
clock gates stand at each lane, the ROB, the AHB side and the MBIST
controller. The bridge is the only crossing between ``clk`` and ``hclk``, so
the top need not balance the two against each other.

The clock report of ``make final`` on release-1.7 gives the insertion delay
from the clock pin to the register clock pins (midway between early and late
arrival) and its spread over the registers:

=============  =========  ======================  =====  ======================  =====
Clock          Registers  Insertion at SS, ps     Skew   Insertion at FF, ps     Skew
=============  =========  ======================  =====  ======================  =====
``clk``        31,694     380.7 (355.2 to 425.9)  70.7   219.7 (205.4 to 238.9)  33.5
``clk`` SRAMs  28         373.7 to 417.6                 217.5 to 243.5
``hclk``       91         199.3 (198.6 to 200.5)  1.9    105.1 (104.1 to 106.4)  2.3
=============  =========  ======================  =====  ======================  =====

The port budgets count from the mean clock arrival at the registers, which
the sign-off computes for itself. The sign-off run of release-1.0 gave:

============  =====  ======  ======  ======  ==========================================
Clock         Mode   SS, ps  TT, ps  FF, ps  Port registers from the mean at SS
============  =====  ======  ======  ======  ==========================================
``clk``       func   377.4   274.9   217.1   17.7 ps (at most 35.6), 474 registers
``hclk``      func   152.2   106.0   80.7    0.8 ps (at most 125), 87 registers
``scan_clk``  shift  456.6   335.7   265.8   229.8 ps (at most 500), 5,775 registers
============  =====  ======  ======  ======  ==========================================

The top must therefore clock the track finders, the stub receivers and the
global sorter at the moment the block's registers see the edge, not the
moment the edge reaches the ``clk`` pin. In the top's clock tree the ``clk``
pin of a slice is a sink with an insertion delay of 380.7 ps at SS and
219.7 ps at FF in the clock report, and the balance must hold at both
corners because the figure moves by 161 ps between them. The same
applies to ``hclk`` against the AHB master and to ``scan_clk`` against the
tester, where the budgets leave more room. The six slices share one layout,
so their pins need the same latency.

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
The sign-off run of release-1.0 gave +94.1 ps of output setup slack at SS
and +58.4 ps of output hold slack at FF.

Bumps and power grid
--------------------

Power comes from a 50 um bump array with VDD and VSS alternating as a
checkerboard. Each bump lands on M9 over a 16 um pad and feeds three points
5 um apart on every M9 strap of its net that lies wholly under the pad. The
M9 straps run north to south and, like those on M8, are 2 um wide and 1 um
apart, so each net has a strap every 6 um (Tadcaster-MTA specification,
section Power grid).

The offset of the array is a choice of the block. ``flow/bumps.tcl`` takes as
many rows and columns as fit with every pad inside the die, centres that
array on the die and puts VDD at the south-west bump. On the die of
release-1.7 this gives 20 bumps in four rows of five, 10 VDD and 10 VSS.
``signoff/mta.bumps.toml`` lists them with 66 VDD and 72 VSS feed points.
Positions are in um from the die's south-west corner:

=========  ======  ======  =======  =======  =======
y \\ x     30.032  80.032  130.032  180.032  230.032
=========  ======  ======  =======  =======  =======
168.420    VSS     VDD     VSS      VDD      VSS
118.420    VDD     VSS     VDD      VSS      VDD
68.420     VSS     VDD     VSS      VDD      VSS
18.420     VDD     VSS     VDD      VSS      VDD
=========  ======  ======  =======  =======  =======

The outer bumps are 30.032 um from the west and east edges and 18.420 um from
the south and north edges. The top's array must continue the block's, so
every bump of a slice must land on a site of the top's 50 um grid that
carries the same net. For a slice in the block's own orientation this means
that its south-west bump sits on a VDD site. Two such slices then stand apart
by multiples of 50 um in x and in y, and the two multiples add up to an even
number. The array has an odd number of columns and an even number of rows.
A slice mirrored about its north-south axis therefore keeps every bump on its
net, while a slice mirrored about its east-west axis or turned by 180 degrees
swaps the nets and must have its south-west bump on a VSS site. A change of
outline moves the bumps, and ``make bumps`` then writes a new list, which the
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
what the block leaves. The sign-off and the drop estimate take the block's
feed points as ideal supplies, so their figures cover only the drop below
them.

The sign-off's IR check now runs with the specification's SRAM powers:
the limits give each SRAM its power (1.2 mW a 256x32, 0.6 mW a 32x46,
1.5 mW a 64x64, 31.2 mW in all), and the sign-off reads SRAM Liberty views
without internal power of their own, since the kit's views draw the same
1.345 pJ at every clock edge whatever their size. Drops on release-1.6, in
mV (the whole sign-off of 5620b58 for the virus, ``make power-sustained``
for the sustained run):

====  ===========  ======================  =============  ================
Rail  Limit        Block, virus            Sustained      Left for the top
====  ===========  ======================  =============  ================
VDD   15.1 (2.4%)  9.98 (1.58%)            9.16 (1.45%)   5.1
VSS   15.1 (2.4%)  9.79 (1.55%)            8.83 (1.40%)   5.3
====  ===========  ======================  =============  ================

At 1.25 times the virus power, where the specification sets 3% (18.9 mV),
every figure scales by 1.25. ``make ir-check``, the project's own drop
estimate on the same grid and feed points, stays as a cross-check; on
release-1.4 it read about 1 mV above the sign-off. The drop maps
(``doc/ir_virus.png``, ``doc/ir_sustained.png``, ``make ir-maps``) are the
estimates of release-1.6 at the instance powers of the two runs above.

Power
-----

Both workloads are bench runs at full load, 24 candidates of eight stubs a
crossing, measured at SS on the routed netlist with extracted parasitics over
crossings 4 to 12. ``virus`` has values chosen to toggle the heaviest nets,
``sustained`` has realistic ones.

===================================  ==============  ==============
Run on release-1.6                   Cells, mW       SRAMs, mW
===================================  ==============  ==============
virus, whole sign-off                92.74           35.68
sustained, ``make power-sustained``  77.19           35.26
===================================  ==============  ==============

The SRAM column is the specification's 31.2 mW of access plus the
leakage and pin switching of the views. The virus draws 1.201 times the
sustained run's standard-cell power, against the 1.2 that the
specification asks for (run record virus-4).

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
0 to 12   2,024          ``clk``   10 ns      as shifted
13, 14    2,023          ``clk``   10 ns      inverted
15        89             ``hclk``  10 ns      inverted
========  =============  ========  =========  ==========

The chains hold 30,447 flops in all, so a full load takes 2,024 shift
cycles (20.24 us). Only the functional and shift modes are constrained, and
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

In bench run ``mbist`` of the sign-off run of release-1.0 the test finished
within 2,757 ``clk`` cycles of its start (``STATUS`` polled every
200 cycles), on the RTL and on the routed netlist.

SRAM timing views
-----------------

The kit gives the SRAMs (``fakeram7_256x32``, ``fakeregfile_32x46`` and
``fakeregfile_64x64``) a typical Liberty view only, and the flow uses that
one view at SS and at FF. Both constraint files derate the SRAMs' delays by
10% each way (0.90 early, 1.10 late), against 5% for the standard cells.
Every figure that rests on these views is an estimate:

- Slack on paths that touch an SRAM. The bank read takes 218 ps of access in
  the view, 240 ps derated.
- The SRAMs' minimum period, met with +555.7 ps of slack in
  the sign-off run of release-1.0.
- The SRAM power, and with it the IR drop.

The worst setup path at SS in the flow's final report of release-1.7
(+1.1 ps) runs in lane 1's stub intake, from one queue's live bits to an
entry of the other, with no SRAM on it. The sign-off run of release-1.0
gave +7.0 ps of worst setup slack at SS, +146.3 ps at TT and +198.7 ps at
FF. The kit has no layout of these SRAMs, so the GDS holds them as empty
cells and the sign-off's LVS and DRC take them as black boxes from their
LEF.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/mta/handoff/`` from the
final stage of the build, together with ``manifest.txt``, which gives every
file's size, sha256, the stage that made it and the commit of the checkout.
The views are not kept in the repository. The manifest written from this
layout names checkout 1d437f8.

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
     - abstract: size (255.312 x 183.600 um), 641 signal pins on M4 (west
       and east) and M5 (north), VDD and VSS as 42 M9 straps each, and
       obstructions over the whole block on every layer in use, M8 and M9
       included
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
to ``clk`` from the clock port, with the clock latency counted. In the SS model
that arc reads +24.5 ps at zero slew, while the flow's final report has
``rst_n`` reach the first synchronizer stage 418.0 ps after the pin, with
31.9 ps of recovery time, against the 712.7 ps bound. The top must keep
its own bound on ``rst_n`` rather than rely on that arc.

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

The allowed difference is 6 ps. On release-1.7 the check passes on 373
setup and 372 hold figures: the largest hold difference is 5.34 ps at
``hready`` and the largest setup difference 0.49 ps at ``hresetn``, both
into bus-clock registers, so the hold figure passes with 0.66 ps to spare.
On release-1.6 it failed on 2 figures, the hold of ``haddr[13]`` and
``haddr[14]``, where the model asked 14.24 ps and 14.23 ps more than the
netlist's timing. On release-1.5 it failed on 40 AHB figures (``hwdata``, ``hready``, ``hsel``,
``htrans[1]``), by up to 16.00 ps in hold and 13.73 ps in setup at
``hwdata[20]``. In every miss the model asks for more setup and more hold
than the netlist's timing, as on release 1.2 and 1.3 below. On release-1.4
the check passed: of the same figures the largest difference was 0.45 ps in
setup (``cand_data[29]``, into ``clk``) and 1.51 ps in hold (``hresetn``,
into ``hclk``). On route-5 the hold figures above 3 ps were AHB inputs into
bus-clock registers, where the open timer reads one AO32x1 arc about 5.5 ps
slower than the place and route tool, whose own flat timing of that path
gave exactly the model's figure. ``make handoff-check-fails`` sees the check
fail on a pin moved by 0.5 um, a setup check made 10 ps larger, a missing
abstract and a model cut short.

On release 1.2 and 1.3 the same AO32x1 arcs differed by up to 17.4 ps, and
the check failed on 20 ``hwdata`` figures; on release-1.4 no figure differed
by more than 1.51 ps, on release-1.5 40 figures differ again by up to 16.00
ps, on release-1.6 2 figures by up to 14.24 ps, and on release-1.7 none by
more than 5.34 ps. Why the arcs agree on one layout and not on another was
not traced. At ``hwdata[21]`` the port
buffer (HB1xp67) drives 5.1 fF on two loads, so the AO32x1 gate behind it
sees an input slew of 86 ps falling and 121 ps rising. At that slew the
place and route tool times the gate's A2 arc at 33.1 ps early and 68.5 ps
late, the open timer at 50.5 ps and 56.6 ps. The sign-off's timer, run on
the same netlist, SPEF and constraints, gives the open timer's path figures
exactly (hold slack -60.50 ps and setup slack 2,470.07 ps, against the place
and route tool's -77.93 ps and 2,458.21 ps). The model follows the place and
route tool, so at these inputs it asks for up to 17.4 ps more hold and 12.0
ps more setup than the sign-off's timing of the block. A top timed with the
model is therefore safe there, at that cost. The check keeps its 6 ps
tolerance and stands as a listed miss.

The open timer (OpenSTA 3.1.0, the one that times the netlist for this check)
can write a timing model itself, from the hand-off netlist, SPEF and the same
constraints. Tried on release 1.3's hand-off views, its model holds one
scalar setup and hold figure for each input in place of tables over slew, and
744 of its 745 compared figures lie more than 6 ps below the netlist's timing,
in setup and in hold alike (up to 30.9 ps in setup and 31.6 ps in hold, at
``scan_in[7]``). A model that understates hold by 25 ps is
unsafe for the top, so the place and route tool keeps writing the models.

``make handoff-check`` also reads each mode's hand-off SDC back alone in the
open timer, on the hand-off netlist and SPEF, at SS and FF. On release-1.7
it gave these worst slacks, to be set beside the flow's final report
(+1.1 ps setup, +8.9 ps hold):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +1.34 ps
     - +15.41 ps
     - +203.91 ps
     - +8.92 ps
   * - shift
     - +5917.72 ps
     - +28.53 ps
     - +6412.85 ps
     - +10.21 ps

The read-back is seen to fail on the functional constraints with the helper's
``source`` line taken out.

What the check does not cover
-----------------------------

- The check compares the SS model only. The TT and FF models come from the same
  script and are not compared with flat timing.
- Output arcs (clock to output) are not compared.

Open items
----------

The new stub intake closes two items of route-5. Bench runs on the RTL frozen
at e011f37 lose no stub in any run, the two-frame burst included, and the
latency from a crossing's last input to its ``out_last`` reads 88 cycles in
``sustained`` and 122 in ``sparse_full`` and ``streams``, against the
specification's 128 (Tadcaster-MTA design review, R13 and R15). These remain:

- Fixed: when a lane's last result moved into crossing N, ``out_last`` of
  N came 5 cycles after that result instead of 3, so the latency reached
  130 cycles in the worst lane case (design review, R25). Such a result now
  goes straight to the ROB's output stage, and the bench's
  ``moves_latency`` run reads 123, 127 and 128 cycles in its three shapes
  (``make latency-moves``). The top can count on 128 cycles for every
  crossing without contention.
- The virus draws 1.201 times the sustained run's standard-cell power on
  release-1.6, against 1.2, with little to spare (run record virus-4).
- The hand-off check passes on release-1.7 with 0.66 ps to spare on the
  hold of ``hready``, and failed on release-1.6 on two AHB hold figures
  (see Own check of the views).
- Global routing on release-1.7 ends with 6 gcell edges over the adjusted
  capacity by one track each, every edge with free tracks left. Detailed
  routing ends with no violation.
