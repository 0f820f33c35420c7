==========================
Skew schedule: hand-off
==========================

The core clock trees of ``aoa_top`` and of each ``aoa_part`` are not balanced to zero.
Three groups of clock pins are offset on purpose from the rest of their level's tree, and
a fourth sets the partitions' clock pins so that both levels share one mean. This
document gives the groups, how their offsets are built and measured, and what the layouts
realize. The derivation of the 0.25 ns bound on an offset is in the specification, section
"Clock tree and skew schedule", and what the chip has to keep is in the integration notes.


Groups
======

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Group
     - Intended
     - Level
     - Reason
   * - ``sram``
     - -0.25 ns
     - both
     - The 512x64 RAM's clock-to-output of 6.48 ns at the slow corner leaves 0.36 ns of the
       period without the offset. An early RAM clock gives the paths from the RAM 0.25 ns
       more, and eases the RAM's input hold of 0.85 to 1.05 ns by the same amount.
   * - ``loop``
     - +0.20 ns
     - top
     - The power-iteration step has a fixed count of stages, set by its 16-cycle limit. A
       stage register whose input path is long and whose next stage has slack is clocked
       late, so the long stage borrows from the next.
   * - ``port``
     - +0.20 ns
     - partition
     - The sample ports' input delay of 5.1 ns leaves 2.7 ns inside the block. Capture
       registers clocked late gain 0.2 ns of that, and the 1.0 ns minimum input delay pays
       the hold that they lose.
   * - ``partition``
     - minus the partition's mean register arrival
     - top
     - The four partitions' clock pins. Each arrives ahead of the top's mean by the mean
       arrival at the partition's registers outside its groups, counted from its own pin
       (about 1.60 ns at the slow corner and 0.69 ns at the fast one), so that the
       registers of both levels share one mean and one skew limit.

Each offset is measured against the mean clock arrival at the other registers of
``core_clk`` in the same level, and must lie within +/-0.15 ns of its intent at the slow
and at the fast corner. The ``port`` group is also measured against the mean of the top's
registers, through the trunk, since the sample ports' budgets count from there.

The partition's arrivals come from its view stage (``flow/abstract.tcl``), which writes
them for each corner beside the timing view (``aoa_part_clock_slow.txt`` and
``aoa_part_clock_fast.txt``), with an ideal edge at the partition's pin, like the timing
view. The top's tree drives that pin with a real slew (up to 0.20 ns), which these figures
leave out.

The members are found by query in the layout. ``offset_groups`` in ``flow/aoa_part/clock.tcl``
takes the clock pins of the partition's three RAMs and of the registers that the ``smp_*``
inputs reach through buffers. The one in ``flow/aoa_top/clock.tcl`` takes the four RAMs of
the top, the registers listed in ``flow/aoa_top/loop_registers.tcl`` and the partitions'
clock pins. That list is written
by ``make loop-registers`` (``flow/loop_registers.tcl``) from the placed top's timing: the
stage registers of ``u_eigen`` with less than 0.3 ns of setup slack at their input and at
least 0.6 ns left after them, 64 at most. It is committed, so that the scan chains can be
ordered with it before the tree exists.

.. include:: generated/offset_groups.rst


How an offset is built
======================

The offsets are built in two steps of the flow, both with the procedures of
``flow/lib/skew.tcl``.

1. Clock stage (``flow/clock_tree.tcl``). After the tree builder has balanced the tree, and
   before timing repair, ``apply_offset`` moves each group from the mean. An early pin
   (``sram``) climbs the tree a buffer at a time, from its leaf net to the net above the leaf
   buffer, until it arrives ahead of its goal. Then every leaf net of the group (every RAM
   pin on its own) gets delay cells from ``offset_cells`` in the level's setup
   (``sg13g2_buf_1`` to ``sg13g2_buf_8`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1``). A cell
   that leaves a clock pin below it with more than 0.20 ns of slew at the slow corner
   (``offset_max_slew``) is never taken, since sign-off holds clock pins to 150 ps at the
   typical corner and a ``sg13g2_buf_1`` on a leaf net of seven flops gave 164 ps. A cell is
   kept only where it lowers the worst error over both corners, each error taken as a share
   of the group's allowance at that corner (``offset_allowance``), and cells are added while
   they gain.
2. ECO stage (``flow/eco.tcl``), on the routed database. Routed wires move single pins by
   up to about 0.1 ns, which placement's estimate does not foresee. In each of up to three
   rounds on the extracted wires, ``retune_offset`` gives each delay cell of a group the
   master with the least error over the pins below it within the same slew limit, or
   removes it, and lets a RAM pin take a cell or climb one more buffer and take one. The
   changed nets are routed again and the block is extracted anew after every round. The
   stage writes the final layouts from which the views are made, and the offsets of those
   layouts are measured again for the table below.

Buffer delay at the fast corner is 0.47 to 0.55 of that at the slow one, so no group can be
exact at both corners. The allowances split the error between the corners, which places
the slow offset beyond its intent and the fast one short of it. The loop
group's pins come later after routing than placement estimates, by 0.077 ns on average at
the slow corner and 0.036 ns at the fast one, since its cells drive longer wires. The
clock stage tunes that group short by those amounts (``offset_drift`` in
``flow/aoa_top/setup.tcl``).

The inserted cells are named ``skew_<group><number>``. A RAM pin that climbed the tree shows
the climb only in its offset.


Realized offsets
================

``scripts/layout_figures.tcl`` measures every pin of every group at both corners, with
propagated clocks and each corner's extracted wires, and ``make doc-tables`` writes the
table. Each pin's offset is its clock arrival minus the mean arrival at the other
registers of the clock.

.. include:: generated/offsets.rst

The layout check (``make check-layout``) judges the same offsets in the flow and fails where
one lies more than 0.15 ns from its intent, unless ``signoff/pending`` lists it. The
sign-off command does not judge the schedule, so those two measurements are its only
ones. With its window narrowed to 0.10 ns in a scratch copy, the layout check failed on the
routed partition of commit 06ffd65 with three violations (sram at both corners, port at
the fast corner).

The skew, insertion delay and trunk figures of the same layouts are in the integration
notes, section "Clocks".


Known weaknesses
================

- The fast corner keeps little of the window in the SRAM groups, because buffer delay
  there is about half that at the slow corner. A group that needs more margin needs delay
  cells with a higher fast-to-slow ratio, which the library does not offer among the cells
  in use.
- The layout check reads one extraction, and only at the routed stage, for both corners.
  At any other stage it falls back to placement's estimate of the wires. The table above
  takes each corner's own extraction where the stage has one, and fails where the stage has
  none.
