release-1.5: first layout of the RTL frozen at 6265bd2
======================================================

Release 1.5 is the layout of commit 5185889 with the bump list and pin
order of its outline committed after it. The RTL is the freeze at 6265bd2
(``runs/rtl-freeze.rst``): the stub queue passes emptied entries, keeps its
drain deadline on live entries, holds stubs of slots still to open for the
direct feed and passes stubs without a header without a bank write, and
the reader feeds queued stubs first. Synthesis gives 153,973 cells, so the
66% rule gives a core of 255.690 x 182.790 um and a die of 260.010 x
187.110 um; the floorplan, macro placement, grid and flow settings are
otherwise those of release 1.4. The bump list follows the new outline
(``make bumps``).

Layouts on the way
------------------

Three layouts of the new queue ran in the working build before this one.
Their RTL was a1a3223 or uncommitted trial versions (run record synth-4).

.. list-table::
   :header-rows: 1

   * - Layout
     - After placement repair
     - After global route repair
     - End
   * - release 1.4 (b7b30f4), for comparison
     - -42.5 ps, -8.3 ns
     - -18.5 ps, -0.8 ns
     - +3.2 ps after the ECO steps
   * - a1a3223
     - -50.4 ps, -12.8 ns
     - -37.5 ps, -15.3 ns
     - -38.3 ps after routing; the SLVT recovery stops at its share
   * - counts of taken and passed entries, distance added after the search
     - -15.8 ps, -0.5 ns
     - -28.0 ps, -5.1 ns
     - -18.9 ps setup, -0.7 ps hold after the ECO steps
   * - 6265bd2 (this release)
     - -39.9 ps, -5.8 ns
     - +0.6 ps, no violating endpoint
     - +4.4 ps setup, +9.5 ps hold

On a1a3223 the worst paths after global routing ran from the intake's
column register into the entry clock gates of the stub queue: the queue's
space came from its tail pointer (row times six plus column) less the head
pointer, ahead of the intake's take decision. The next trial counted the
entries in registers, and its worst paths ended in the passed count, where
the distance to the landing was encoded, subtracted and added after the
search for the next live entry. 6265bd2 forms the passed count at the
landing with one adder after the search, and the worst path after global
routing moved back to the lane's solver and accumulator.

The SLVT recovery of the ECO stage then failed on 6265bd2 at a setup slack
of 0.2 ps against its floor of 0.3 ps: it had swapped 2,728 SLVT cells with
at least 100 ps of slack to LVT, none on a failing path, and the change of
load on a neighbour's path cost 0.1 ps. Since the routed repair after it
restores a 4 ps margin, a floor above zero now only has to stay met
(5185889, ``flow/vt_recovery.tcl``). The ECO stage then ends::

    vt_recovery: done, 46706 SLVT cells of 186825 (25.00%), setup slack 0.2 ps
    worst slack max 4.4
    worst slack min 9.5
    register_vt: 0 capture registers to SLVT, setup slack 4.4 ps
    slew_vt: 0 drivers to SLVT, limit share 95%

Layout figures
--------------

.. list-table:: Working build of 5185889
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - synthesized cells
     - 143,883
     - 153,973
   * - standard cells in the routed netlist
     - 179,115
     - 187,761
   * - SLVT share of them (``make check-vt-final``)
     - 24.89%
     - 24.87%
   * - setup, flow's final report
     - +3.2 ps
     - +4.4 ps
   * - hold, flow's final report
     - +8.8 ps
     - +9.5 ps
   * - global route overflow after the repairs
     - 8 tracks on 8 edges
     - 8 tracks on 8 edges
   * - router violations
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 388.0 ps, 60.9 ps
     - 385.4 ps, 47.5 ps
   * - routed DEF, md5
     - 5f7fb3ef
     - 570bff18

Whole sign-off
--------------

A clean clone of e70bae0, with ``build/`` an empty folder under
``/var/cache`` and an empty HOME, ran ``make signoff RUN_NAME=release-1.5
SIGNOFF_RUN_FLAGS=--record`` from 06:20. Its build gave the same routed DEF
as the working build (md5 570bff18, +4.4 ps setup and +9.5 ps hold), and
the whole ``signoff run signoff/mta.toml -j 3 --record`` started at about
06:40. By 09:55, 24 checks pass (``runs/signoff-release-1.5.txt``), among
them bench 17 of 17, slack 45 of 45, electrical 13 of 13, power 4 of 4,
ir 2 of 2, gatesim, drc and mutants; ``lock``, ``frozen`` and ``antenna``
are not applicable, and the two single-thread timing audits (``clocks``,
``exceptions``, ``constrained``, ``sdc``, ``goals`` and ``record``) had not
reported, so there is no verdict yet. The own checks of ``make signoff``
follow it in the clone.

Power and drop from the sign-off, with the SRAM views without internal
power:

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Drop VDD
     - Drop VSS
   * - virus (whole sign-off of e70bae0, instance table and IR logs)
     - 93.61 mW
     - 10.1 mV (1.60%)
     - 10.2 mV (1.62%)
   * - sustained (``make power-sustained`` on the working build)
     - 78.99 mW
     - 9.2 mV (1.46%)
     - 9.3 mV (1.47%)

The drops pass the 2.4% at virus power. The virus ratio is 1.185 against
1.2 (run record virus-3), and ``make handoff-check`` on the working build
fails on 40 AHB input figures of the SS model, by up to 16.00 ps in hold
and 13.73 ps in setup, as on releases 1.2 and 1.3. ``make
handoff-check`` and ``make virus-ratio`` will fail in the clone for these
reasons. Not run on this layout: ``make ir-check`` and ``make ir-maps``.
