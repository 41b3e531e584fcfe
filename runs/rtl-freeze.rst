RTL freeze
==========

The RTL is frozen again at commit e011f37, the last commit that changed
``rtl/``. It replaces the freeze at 1104bc5, which left the two-frame stub
burst of design review R13 and the sparse_full latency of R15 open.

The change between the two freezes is the lane's stub intake
(specification, Stub intake): a 30-entry queue for each stub bank, stubs of
a slot still queued at the frame end fed straight to the accumulator, and a
reader that fits slot by slot. Its review is design review R21 to R30. The
bench loses no stub of legal traffic in any run, and the latency reads 88
cycles in sustained, 122 in sparse_full and 122 in streams (runs/synth-2.rst
names the runs).

.. list-table:: First synthesis of each freeze (make synth)
   :header-rows: 1

   * - Figure
     - 1104bc5
     - e011f37
   * - cells
     - 119,285
     - 140,679
   * - registers
     - 23,831
     - 30,167
   * - standard-cell area
     - 25,297 um2
     - 28,765 um2

From here on, a change to ``rtl/`` needs a reason from a report, a review or
a failing test. The commit message names that reason, and the run that
follows the change gets a record here that says what it fixed and what it
cost.

What stands open at this freeze and was left in the RTL on purpose:

- Six lanes whose last results all move into the same crossing leave that
  crossing's ``out_last`` 130 cycles after its last input, 2 over the
  budget, because the output drains two words a cycle (design review
  R25). No bench run makes that case.
- The block is 17.9% larger than at the first freeze. Most of it is the
  second stub queue of each lane, which the two-frame burst needs.

Changes after the freeze
------------------------

- 9ed7a56: the stub queue's entry storage is a packed array. The
  sign-off's ``rtl`` check on the first layout of the frozen RTL ended
  with an error, since it read the unpacked array, written from one gated
  clock an entry, as a memory that no Liberty file holds. Synthesis gives
  the same 140,679 cells, the bench passes, and the ``rtl`` check of
  release 1.0 passes (``runs/release-1.0.rst``).
