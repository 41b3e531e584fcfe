cts-1: clock tree, SRAM clock pins and shift-mode hold
=====================================================

The tree was built on the placement of place-4 (130,119 synthesized cells) in
a trial folder, with the test multiplexers moved to the centre of their
registers, the SRAM clock pins off the network, LVT buffers (BUFx4, BUFx8,
BUFx12f) and clock wires estimated on M5. Four runs decided the structure.

SRAM pins on a leaf
-------------------

The first run hung each SRAM clock pin on the nearest leaf of its own net's
tree. The tree builder reported ``Latency 317.6 - 335.8 ps, skew 18.3 ps``
for ``clk``, but the SRAMs came out up to 130 ps later than the registers and
slowed the registers on their leaves::

    481.4  u_rob.g_memory[3].u_memory.u_sram/rclk
    437.3  u_rob.g_memory[2].u_memory.u_sram/rclk
    Net clknet_leaf_19__027228_  Pin capacitance: 114.05-119.65  (48 loads)
     u_rob.g_memory[2].u_memory.u_sram/rclk input (fakeregfile_64x64) 25.00

An SRAM clock pin loads 25 fF, as much as 80 register clock pins. Each SRAM
now gets a buffer of its own (the largest tree cell) beside its clock pins,
fed from the net one level above the nearest leaf, so that it stands in for
a leaf buffer. The SRAMs then lie within the registers' range.

Shift mode
----------

The functional constraints time the scan inputs of the flops but not shift
mode, where scan_clk runs both trees and the ``hclk`` registers launch into
the core's bridge registers and synchronizers with no exception. Timed on the
tree in shift mode, hold failed there by the difference of the two trees::

    u_bridge.u_sync_core_ready_echo.sync_stage1/D  -107.2  (shift, fast)
    u_bridge.u_sync_request.sync_stage1/D           -91.0
    u_bridge.req_wdata[11]/D                        -89.4

``flow/modes.tcl`` now reads the shift constraints as a second mode with a
slow and a fast scene, so that repair covers both modes. In the first try its
scenes were defined after the constraints were read; the port delays of
shift mode then had no reference pin, every input needed 300 ps of hold, and
repair put in 12,225 hold buffers and still missed by 463 ps. With the scenes
defined first, the port delays count from the mean arrival as in the
functional mode.

One end still missed: the path from ``hresetn`` into
``u_bridge.u_sync_hresetn.sync_stage1`` missed setup in the functional mode
by its constraint alone (-602 ps, see place-1), so repair would not add hold
delay there (-42.3 ps in shift mode). A last hold pass may now take setup
slack at the ends that still miss hold. The bridge has since synchronized a
registered copy of ``hresetn`` (route-2), and that path meets setup.

.. list-table::
   :header-rows: 1

   * - Run
     - clk insertion, slow (mean, range)
     - skew, slow
     - SRAM pins, slow
     - hold buffers
     - worst hold
   * - SRAMs on a leaf
     - 315.8 ps, 310.5 to 369.2
     - 58.8 ps
     - 328.1 to 449.8 ps
     - 4,673
     - 10.0 ps (functional only)
   * - SRAMs on their own buffer
     - 316.1 ps, 310.3 to 334.0
     - 23.6 ps
     - 313.0 to 347.3 ps
     - 2,905
     - 10.1 ps (functional only)
   * - shift mode, scenes after constraints
     - not read
     - not read
     - not read
     - 12,225
     - -463.3 ps
   * - shift mode, scenes first
     - not read
     - not read
     - not read
     - 2,913
     - -42.3 ps (``hresetn``), others 10.0 ps

Insertion delay is the mean of early and late arrival at each register, read
by ``flow/clock_report.tcl`` one corner a session; ``hclk`` was 138.7 ps with
4.4 ps of skew. The setup slack of the core clock stayed at +2 to +4 ps;
the worst setup path is the ``hresetn`` constraint.

The tree builder also made seven copies of the core clock multiplexer, one
for each branch; the multiplexers are now marked dont_touch. The clock report
failed as it should on the placed database (``clk has no tree, no buffer
drives any of its registers``); ``make clock-report-fails`` repeats that.
