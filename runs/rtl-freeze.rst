RTL freeze
==========

The RTL is frozen at commit 1104bc5, the last commit that changed ``rtl/``.
Runs route-3 and route-4 and the whole sign-off run recorded in
``runs/signoff.csv`` are built from it.

From here on, a change to ``rtl/`` needs a reason from a report, a review or
a failing test. The commit message names that reason, and the run that
follows the change gets a record here that says what it fixed and what it
cost.

What stands open at the freeze and was left in the RTL on purpose:

- The latency of the sparse_full case, 136 cycles against 128 (design
  review R15). It comes from the single-ported stub banks, and the changes
  that would remove it reach beyond a local fix.
- The two-frame stub burst of design review R13, which drops 21 of 64
  stubs with the 32-entry queue.
