route-7: the intake RTL through the flow
========================================

The new stub intake (RTL freeze at e011f37) grew the block to 140,679
synthesized cells, and the outline grew with it to a core of 248.346 x
177.120 um. Four builds of it decided which of the route-6 changes stay.
All ran the committed scripts at six threads (trial at 6d99392, rc at
ae6cf25 and 9ed7a56, v1 at f4fb75f, v3 at f4fb75f with the header M6 pitch
edited); the figures are the flow's own, after extraction.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Place setup
     - Setup, hold
     - Overflow (edges)
   * - trial
     - route-5 flow, old bump array
     - +6.9 ps
     - +6.1 ps, +6.3 ps
     - 570
   * - rc
     - route-6 flow (strips, clock buffers off row ends, header M6 at 4.32 um)
     - -25.2 ps
     - -0.8 ps, +5.0 ps
     - 696
   * - rc, strips out
     - as rc without the pin edge strips
     - -3.3 ps
     - -7.2 ps after routing; the SLVT stage failed there
     - 322
   * - v1
     - as the last, clock buffers left where the tree builder puts them
     - -3.3 ps
     - +2.6 ps, +4.5 ps
     - 299
   * - v3
     - as v1, header M6 straps back at 2.16 um
     - not read
     - -9.7 ps after routing; the SLVT stage failed there
     - 236

The pin edge strips of route-6 steer the larger lanes' logic away from the
stub banks that it serves. Placement setup fell from +6.9 ps to -25.2 ps and
the overflow grew, so they were taken out again. Moving 156 clock buffers a
strap pitch into their rows after the tree moved their arrivals by a few
ps, and the clock gate enables of the stub queue entries, which have the
least time in the lane, lost 9.8 ps against v1. The drop that the move
removed was a local peak of 4.9 mV, well inside the limit with the bump
array over the whole die, so the clock buffers stay where the tree builder
puts them. The header straps at 2.16 um gave less overflow but 12 ps less
setup than v1, so they stay at 4.32 um.

Two faults of the trial build's sign-off (``--only logic,timing``) were
fixed before v1:

- ``rtl`` ended with an error: the queue's unpacked entry array, written
  from one gated clock an entry, was read as a memory that no Liberty file
  holds. The array is now packed.
- ``electrical`` found 0.354 ns of slew at the core clock multiplexer's
  ``A2``: the clock tree stage moves the multiplexer to the centre of its
  registers and left its select inverter by the north edge. The inverter
  now moves with it.

The routed-database stage (``make eco``) gained a first pass that swaps the
combinational cells of paths under 3 ps of setup to SLVT, up to 27% of the
cells, before the SLVT recovery brings the share back to 25%. On the rc
build it took setup from -7.2 ps to +0.7 ps with 66 cells. On v1 the routed
database already held 27.21% SLVT cells, so the pass swapped none, and the
recovery ended at 25.00% with +2.6 ps.

v1 with these changes is the layout of release 1.0; a clean rebuild gave
the same ``final.def`` (sha256 d327e613...). Not fixed: global routing
leaves 306 tracks over on 299 gcell edges, mostly on M4 and M6 in the stub
bank region, every edge with free tracks; detailed routing ends with no
violation.
