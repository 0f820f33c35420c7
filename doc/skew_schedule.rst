==========================
Skew schedule: hand-off
==========================

The core clock tree of ``aoa_top`` and of each ``aoa_part`` is not balanced to zero.
Three groups of clock pins are offset on purpose from the rest of the tree. This document
says which pins they are, how the offsets are built, what the routed layouts realize, and
what chip integration has to keep. The reasons for each offset and the derivation of its
size are in the specification, section "Clock tree and skew schedule".

Groups
======

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 36

   * - Group
     - Intended
     - Members
     - Level that builds it
   * - ``sram``
     - -0.25 ns
     - clock pins of all 16 SRAMs: three in each partition (``u_chunk_ram``,
       ``u_state_ram``, ``u_snap_ram``) and four in the top's band (``u_cov_ram0``,
       ``u_cov_ram1``, ``u_manifold_ram``, ``u_result_ram``)
     - each partition for its own three, the top for its four
   * - ``loop``
     - +0.20 ns
     - 64 stage registers of the power-iteration loop in ``u_eigen``, listed from the
       placed top's slack by ``flow/loop_registers.tcl`` (setup slack under 0.3 ns and
       0.6 ns or more left in the next stage)
     - the top
   * - ``port``
     - +0.20 ns
     - the 31 sample capture registers of each partition (``smp_*`` inputs)
     - each partition

Every offset must be met within +/-0.15 ns at the slow and at the fast corner.

How an offset is measured
=========================

A group's offset at a corner is the propagated clock arrival at each of its pins minus
the mean arrival at all other registers of ``core_clk`` in the same level, on the routed
layout with its extracted parasitics. The layout check (``checks/layout_check.tcl``,
``make check-layout``) reports the lowest and highest offset of each group at each
corner and fails where one lies more than 0.15 ns from the intent, unless
``signoff/pending`` lists it. With its window narrowed to 0.10 ns in a scratch copy, the
check failed on the routed partition of commit 06ffd65 with three violations (sram at
both corners, port at the fast corner).

How an offset is built
======================

``flow/lib/skew.tcl`` sets the offsets in the clock stage, after the tree builder has
balanced the tree and before timing repair, so that repair sees them:

1. Early pins (``sram``) climb the tree one buffer at a time: the pin moves from its leaf
   net to the net above the leaf buffer, until it arrives ahead of its goal.
2. Late pins get delay cells on their leaf net (``sg13g2_buf_1``, ``sg13g2_buf_2``,
   ``sg13g2_dlygate4sd1_1`` to ``sd3_1``). Each cell is kept only where it lowers the
   worst error over both corners, each error taken as a share of the group's allowance
   at that corner; cells are added while they gain.
3. Buffer delay at the fast corner is 0.45 to 0.55 of that at the slow one, so a group
   can never be exact at both corners. Equal shares (0.15 ns at each corner) split the
   error between them.
4. Routing makes the loop group's pins later than placement's estimate, by 0.077 ns on
   average at the slow corner and 0.036 ns at the fast one (measured routed against
   clocked on the same layout). The loop group is tuned short by those amounts
   (``offset_drift`` in ``flow/aoa_top/setup.tcl``).
5. Single pins still move by 0 to 0.11 ns in routing. The route stage therefore ends with
   up to two ECO rounds on the extracted wires (``retune_offset`` in
   ``flow/lib/skew.tcl``): each delay cell takes the master of the list that gives the
   least error over the pins below it against the 0.15 ns window, or is removed, and an
   SRAM pin may take a cell, or climb one more tree buffer and take one. The changed nets
   are routed again and the block extracted anew.

The inserted cells are named ``skew_<group><number>``. In the routed layouts of commit
7c3c012:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Group
     - Cells
   * - ``aoa_part``
     - ``sram``
     - one ``sg13g2_buf_1``; the other two pins raised in the tree
   * - ``aoa_part``
     - ``port``
     - ten ``sg13g2_dlygate4sd2_1``
   * - ``aoa_top``
     - ``sram``
     - one ``sg13g2_buf_2`` and two ``sg13g2_dlygate4sd1_1``, after the pins were raised
   * - ``aoa_top``
     - ``loop``
     - 6 ``sg13g2_buf_1``, 7 ``sg13g2_buf_2``, 14 ``sg13g2_dlygate4sd1_1``,
       6 ``sg13g2_dlygate4sd2_1``

Realized offsets
================

From ``make check-layout`` on the routed layouts of commit 7c3c012 (RTL 68f2235), built at
8 threads and recorded in runs/2026-12-23-both-route.rst.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 20 20 28

   * - Level
     - Group
     - Intended
     - Slow corner
     - Fast corner
     - Worst error (limit 0.15 ns)
   * - ``aoa_part``
     - ``sram``
     - -0.25 ns
     - -0.365 to -0.283 ns
     - -0.148 to -0.111 ns
     - 0.139 ns (fast)
   * - ``aoa_part``
     - ``port``
     - +0.20 ns
     - +0.230 to +0.307 ns
     - +0.086 to +0.127 ns
     - 0.114 ns (fast)
   * - ``aoa_top``
     - ``sram``
     - -0.25 ns
     - -0.346 to -0.308 ns
     - -0.148 to -0.112 ns
     - 0.138 ns (fast)
   * - ``aoa_top``
     - ``loop``
     - +0.20 ns
     - +0.209 to +0.316 ns
     - +0.079 to +0.135 ns
     - 0.121 ns (fast)

All four groups are within +/-0.15 ns at both corners, with 11 to 36 ps to spare. The
fast corner lies near the edge of the window by the corner ratio of step 3. Before the
ECO rounds, the same top missed the loop window by 0.004 ns at the slow corner.

Clock figures of the same layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``aoa_part``
     - ``aoa_top``
     - Limit
   * - skew of ``core_clk``, slow (fast)
     - 0.412 (0.179) ns
     - 0.411 (0.170) ns
     - 0.6 ns
   * - insertion delay to the latest register, slow
     - 1.905 ns
     - 2.967 ns through the hierarchy
     - 2.7 ns; 5.1 ns
   * - trunk to the partitions' clock pins, slow
     -
     - 0.762 to 0.824 ns
     - 2.4 ns

What chip integration must keep
===============================

- The block's clock trees, the ``skew_*`` cells and the raised SRAM clock pins stay as
  delivered. Rebuilding or re-balancing the block's tree removes the schedule, and the
  block's own paths (SRAM reads, the loop, sample capture) then fail.
- The offsets stay inside the block. Its timing views (``aoa_part`` and ``aoa_top``
  Liberty for the slow, typical and fast corners) include them; the chip times the block
  from those views with propagated clocks.
- The chip sees only the ``port`` group, through the sample ports' setup and hold: the
  capture registers are clocked later than the rest, which the 1.0 ns minimum and 5.1 ns
  maximum input delay of the ``smp*`` ports already allow for.
- An ECO inside the block must not resize or remove a ``skew_*`` cell, nor add cells on
  the leaf nets of an offset group, without running the layout check again.

Known weaknesses
================

- The offsets are judged on the flow's nominal extraction. The sign-off command does not
  judge the schedule, so the layout check is its only measure.
- The fast corner keeps 11 to 12 ps of the window in both SRAM groups, because
  buffer delay there is about half that at the slow corner. A group that needs more
  margin needs delay cells with a higher fast-to-slow ratio, which the library does not
  offer among the cells in use.
