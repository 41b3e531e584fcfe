virus-4: a schedule for the stub queue and the ratio back over 1.2
===================================================================

On release 1.6 the vectors of virus-3 drew 91.79 mW of standard cells in
the whole sign-off's power check, against 77.19 mW for the sustained run
(``make power-sustained``), 1.189 times. Both runs draw less than on
release 1.5, the sustained run by 1.80 mW and the virus by 1.82 mW, so the
ratio stayed short of the specification's 1.2.

The head logic of the stub queues (``head_select``, ``live``,
``upper_after``) draws about the same in both runs whatever the traffic's
timing, and the solver and dividers did not respond to any value change
tried. What still moved was the input side, the accumulators' feed and the
banks. The generator now:

- uses four candidate types, types 2 and 3 with the fitted values of types
  0 and 1 under chambers and qualities of their own, four in turn along a
  lane's slots and moved on by one each crossing;
- fills each frame with stubs in order of cycle and port, leaving a slot
  idle where a candidate's next stub would repeat its last chamber kind;
- sends the candidates in the frame's last twelve cycles, in an order
  searched for the most index toggles on the candidate ports;
- refuses a stream that leaves index order.

Every lane still fits four candidates of eight stubs a crossing. F = 35
gives no more fits, since it needs a candidate of eleven stubs and one of
five or fewer in the same 32 stubs.

Trials on release 1.5's layout (``signoff run --only power``), and the
schedule measured on release 1.6:

.. list-table::
   :header-rows: 1

   * - Vectors
     - Layout
     - Virus, mW
     - Sustained, mW
     - Ratio
   * - virus-3
     - release 1.5
     - 93.61
     - 78.99
     - 1.185
   * - candidates in the last twelve cycles
     - release 1.5
     - 93.91
     - 78.99
     - 1.189
   * - and four types
     - release 1.5
     - 94.02
     - 78.99
     - 1.190
   * - and the stub layout (this generator)
     - release 1.5
     - 94.58
     - 78.99
     - 1.197
   * - virus-3
     - release 1.6
     - 91.79
     - 77.19
     - 1.189
   * - this generator
     - release 1.6
     - 92.74
     - 77.19
     - 1.201

By block, the gain on release 1.5 came from input, calibration and
distribution (+0.35 mW), the accumulators (+0.35 mW), the banks and intake
(+0.25 mW) and the header queues (+0.11 mW), against -0.15 mW in the stub
queues' entries. Ideas that a quick estimate from a zero-delay run of the
netlist ranked lower were not measured: eight types, random tracks, headers
ahead of the stubs, headers in slot order, one stream per candidate, types
with a positive ``t0``.

The ratio passes with 0.001 to spare. Not checked: that every SRAM is
accessed in every cycle of the window.
