==================
Eigen start vector
==================

A packet with antenna 0 silent came back weak, with an angle that did not depend on its
row. Row and column 0 of its covariance are zero, so the fixed start (16384, 0, 0, 0) gave
R v = 0 in the first step. The step then keeps v and sets weak, and so did the 11 steps
after it, and the search scored the start vector itself. The specification, the reference
model and ``top_eigen`` all had this start. In the model, rows 3, 77, 130 and 201 with
antenna 0 silent all gave angle 19 and weak, while a silent antenna 1, 2 or 3 gave the row.

Test
====

The eigen unit bench's vectors got rank-one cases from a manifold-like row with one
antenna at zero (kinds ``silent0`` to ``silent3``), and ``make_vectors.py`` now holds every
case whose principal vector is known to it (strong, squared alignment 0.999 or more). On
the old model (47b5046) seed 1 failed::

   400 cases, 84 weak
   off the principal eigenvector: case 8 silent0: weak 1, alignment 0.0000
   38 known-principal cases missed

The model tests ``test_silent_antenna_keeps_bearing[0]`` and
``test_eigen_starts_at_largest_diagonal`` failed in the same way.

Fix
===

The start is 16384 at the antenna of the largest diagonal term, the lowest antenna on a
tie (f1d193a). A covariance has no term larger in magnitude than its largest diagonal
term, so that term is positive whenever R is not zero, and the first product is not zero.
In ``top_eigen`` the choice is made by six comparisons of the held W0 terms and loaded into
v in PREPARE, the cycle of the cross sums, where the fixed start had been loaded with the
last read beat. No register is added or renamed, so the loop skew group's list stands.

The old RTL against the new vectors fails 232 of 400 (``BENCH FAIL 232 errors``), since
the start also rotates the phase of v. The bearing does not depend on that phase, but the
search's rounding does, and three workload results moved by one row between near-tied
neighbours::

   MISMATCH at 410152.344 ns, cycle 52499: tag 45: angle 238, expected 237
   MISMATCH at 479777.344 ns, cycle 61411: tag 77: angle 8, expected 7
   MISMATCH at 562714.844 ns, cycle 72027: tag 116: angle 15, expected 14

Those lines are the old RTL against the regenerated expected results. Their rows score
within 0.06% of each other in floating point, and the packets' own rows are 237, 8 and 15.
``low_bits`` was regenerated as well, because its tied rows are built around the
vectors. On the old manifold the new start changed tags 2 and 4 and no longer told the
one-bit variants apart for tags 2 to 4. Its cancelling pair (tags 6 and 7) now takes row 60
instead of 140, since with three antennas cancelled the angle rests on noise-level
components.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Before (30c818d)
     - After (f1d193a)
   * - Eigen vectors of seed 1 off the known principal vector
     - 38 (all ``silent0``)
     - 0
   * - Weak vectors of seed 1, of 400
     - 84
     - 42 (zero and non-covariance terms)
   * - Eigen unit bench, seeds 1 to 3
     - vectors fail
     - 400 of 400 bit-exact each
   * - Cycles per entry in the unit bench
     - 205
     - 205
   * - Model tests (``make model``)
     - 2 failed
     - 65 passed, 1 expected failure
   * - Top bench (``tests/run_bench.sh``)
     - 12 of 12 on the old cases, simulator
     - 12 of 12 on the new cases, simulator and Verilator
   * - Stand-alone synthesis of ``top_eigen``: cells, registers
     - 28,906, 2,202
     - 28,943, 2,202
   * - Same, area and estimated slack at 7.81 ns
     - 364,184 um2, +0.11 ns
     - 364,626 um2, +0.02 ns

The 42 weak vectors are the all-zero cases and single-term cases that are not covariances
(a lone off-diagonal term, or a negative diagonal one). The other unit benches (search,
covariance, top control, partition ``short``) pass unchanged.

Not checked
===========

- The synthesis above is of ``top_eigen`` alone, with a clock-only SDC. Its estimate is
  before any repair, and it moved on paths that the change does not touch (``norm2[31]``
  from -1.003 to -1.114 ns, ideal wires) as much as on the loaded vector (``v_sum`` from
  -0.995 to -1.036 ns). The top was not placed, routed or signed off with the change, and
  no equivalence run was made.
- The top bench has no case with a silent antenna yet, so the fault is shown at the unit
  and model level only.
- With two sources of comparable power the start can still be orthogonal to the principal
  eigenvector (design review DR-20). The model keeps that case as an expected failure.
