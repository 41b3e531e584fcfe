synth-4: synthesis of the stub queue without port waits
=======================================================

The stub queue and reader were changed so that a queue without contention
no longer owns the bank port while its reader still has stored stubs to
read (specification, Stub intake and Queue depth). The first versions met
the bench but not the clock in synthesis, so the logic was synthesized
after each step with ``make synth`` into a trial build, from uncommitted
RTL, and the final one is commit a1a3223. All figures are the synthesis
estimate (ideal clocks, wires by fanout, before any repair) at
``LANES = 6``.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Worst slack, ps
     - Total negative slack, ns
     - Worst path
   * - b7b30f4, before
     - 143,883
     - -320
     - -1,654
     - solver
   * - head past emptied entries, queue count by subtraction after the pop
     - 145,833
     - -487
     - -2,534
     - head pointer to the queue count
   * - landing found with the fed entry taken out, a second search
     - 150,276
     - -686
     - -4,356
     - feed search into the landing
   * - span from head and tail, no count register, both searches side by side
     - 147,961
     - -675
     - -6,885
     - solver, with the head pointer at -650
   * - head one-hot and upper mask held in registers
     - 156,842
     - -366
     - -3,503
     - lane event registers
   * - second search chained, upper mask decoded from the pointer
     - 152,229
     - -468
     - -3,664
     - solver, with the queue's mask at -169 in a timing run without wires
   * - head slot in a register, slot of the cycle's first stub from the intake
     - 153,284
     - -436
     - -3,519
     - head to the bank enable
   * - landing on the first live entry only, one cycle of deadline margin (a1a3223)
     - 150,691
     - -309
     - -2,836
     - intake into the queue entries
   * - taken and passed counts in registers in place of the span from the tail pointer
     - 148,823
     - -438
     - -3,002
     - solver
   * - passed count at the landing from one adder after the search (final)
     - 153,973
     - -319
     - -1,156
     - solver

The synthesis relaxes the whole clock to its worst path once the clock is
out of reach, so a long new path also made the solver and the accumulator
worse, by up to 150 ps, in the runs where it led. Three causes were found in
the paths:

- the reader's issue decides the pop late in the cycle, and everything that
  the pop selects had been computed after it (the count subtraction, the
  landing search with the entry that the feed takes removed, the pointer
  encoder);
- the head's binary pointer was decoded, compared with every entry and
  used to select the head's slot at the start of every search and test;
- the queue's head tested its slot through a 30:1 multiplexer on the way to
  the reader's issue, which the new tests (slot still to open, slot without
  a header) lengthened.

The final version computes every candidate from registers and lets the pop
only choose among them, keeps the head as a pointer, a one-hot vector, a
mask of the entries above it and its slot, and gives up the second search:
a head that lands on an entry that the reader took in the same cycle passes
it in the next cycle, which the drain deadline covers with one cycle of
margin. ``drain_wait``, ``latency_random`` (seeds 1 to 200 at six and three
lanes) and the other directed runs give the same figures with and without
the second search.

A static timing run of the synthesized netlist at SS without wires puts the
final version's queue and reader paths between -120 and -170 ps against
-48 to -57 ps for the same endpoints at b7b30f4, and the solver at -216 to
-241 ps against -154 ps. The placement repair of the final netlist ends at
-50.4 ps and -12.8 ns total against -42.5 ps and -8.3 ns for b7b30f4, with
the worst path in the solver.

Not run on the trial versions: placement, routing, the sign-off and
equivalence. Their RTL was not committed.
