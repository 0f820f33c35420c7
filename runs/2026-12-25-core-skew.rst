=======================================================
2026-12-25: core clock skew over both levels
=======================================================

The specification balances the top's own registers to the partitions' registers, and the
requirements hold skew to 0.6 ns per domain. The layout check measured each level alone:
``register_clock_pins`` skips the partitions as macros, and the partition's own check starts
at its pin. On the 1.3 layouts that gave 0.418 ns in the partition and 0.422 ns at the top,
while ``core_clk`` over both levels spread far wider.

Cause
=====

The top's tree builder balances each partition's clock pin against the latest register
arrival in the partition's timing view (``max_clock_tree_path``, 1.886 ns at the slow
corner, the late ``port`` group's). The trunk therefore reached the pins at 0.98 to
1.07 ns, and the partition's ordinary registers, 1.47 to 1.89 ns behind the pin, arrived
0.2 to 0.8 ns ahead of the top's own (2.88 to 3.30 ns). The sample capture registers, whose
budgets count from the top's mean, stood at -0.19 to -0.03 ns from it instead of +0.2 ns.

Fix
===

The partition's view stage now writes its register arrivals from its own pin for each
corner (core registers outside the groups, and each group). A fourth offset group at the
top, ``partition``, sets each partition's pin ahead of the top's mean by the partition's
mean register arrival (-1.597 ns slow, -0.694 ns fast), with the delay-cell procedures of
the other groups, in the clock stage and again in the ECO rounds. The layout check adds
the flat skew of ``core_clk`` over both levels and the ``port`` group against the top's
mean, at both corners. The top's ECO rounds now repair hold below 0.05 ns, since the
retuning took the result RAM's inputs to +0.027 ns at the fast corner in the trial below.

Results
=======

The layout check with the new items, on three top layouts built on the same partition
(current partition RTL, view stage of this commit's flow):

=====================================  ===============  ===============  ===============
Item                                   1.3 flow, RTL    New flow, RTL    New flow, RTL
                                       of 30c818d       of 30c818d       of 50e9f33
=====================================  ===============  ===============  ===============
Flat skew, slow (limit 0.6 ns)         **0.846 ns**     0.462 ns         0.472 ns
Flat skew, fast                        0.341 ns         0.220 ns         0.229 ns
Port group from the top's mean, slow   **-0.190 to      +0.198 to        +0.191 to
                                       -0.027 ns**      +0.324 ns        +0.326 ns
Port group from the top's mean, fast   **-0.069 to      +0.095 to        +0.075 to
                                       +0.022 ns**      +0.149 ns        +0.148 ns
Trunk to the partitions, slow          0.98 to 1.07 ns  1.37 to 1.41 ns  1.36 to 1.41 ns
Setup / hold (flow, final)             +0.498 / +0.077  +0.440 / +0.087  +0.412 / +0.027
=====================================  ===============  ===============  ===============

The first column is the check on the rebuilt 1.3-equivalent layout, where it fails with four
violations (flat skew at slow, the ``partition`` group at slow and the port group at both
corners). That is the failing case on a bad input. The last column is the trial of the
merged RTL before the ECO hold margin was raised. The release figures are in the record
run of the new layouts.

Not checked: the partition's arrivals are taken with an ideal edge at its pin, like its
timing view, and the real slew of the top's delay cell there is left out. Flat timing and
sign-off read the partitions through their views, so the flat skew is judged only by the
layout check.
