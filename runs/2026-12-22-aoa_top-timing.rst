===========================
aoa_top timing in the RTL
===========================

The placed top at 87fd71a missed the slow corner by 1.56 ns (TNS -44.0 ns). The worst
paths began at the SRAM macros, whose clock-to-output at the slow corner is 6.76 ns of
the 7.81 ns period::

    0.00    0.00 ^ u_manifold_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.76    6.76 ^ u_manifold_ram.u_macro/A_DOUT[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.67    7.62 ^ max_length13119/X (sg13g2_buf_1)
    0.89    8.52 ^ max_length12408/X (sg13g2_buf_1)
                 -1.56   slack (VIOLATED)

The capture registers (``manifold_word``, ``old_w2``, ``eig_rd_word``) drove the
multipliers or several word registers, so the placer drew them away from the macros and
repair put wire-length buffers behind the RAM. The other paths were selects with a large
fan-out ahead of a multiplier stage and logic behind the port ``res_ready``.

Fixes
-----

We changed the RTL only. Every unit keeps its results bit for bit and the whole-design
bench passes its nine runs after each step.

- ``top_covariance``: the RAM commands leave unregistered and the read data is
  registered beside each macro. The RAMs see every access a cycle earlier, so the unit's
  schedule and its ports keep their cycles. The address and data setup of the macros is
  negative at the slow corner, so the unregistered commands have the whole cycle.
- ``top_search``: the RAM word is registered by itself, and a new stage registers the
  manifold operands with m_re - m_im and the vector operands of the word, so no select or
  pre-add stands ahead of the partial products. The score is registered before the compare
  with the best score, and the found result leaves from registers a cycle after the head
  changes. A sweep with its two reports takes 4 cycles more, and still scores two packets.
- ``top_eigen``: each complex multiplier has its own copy of the column and rescale
  select, kept in step with the phase, and the squarers' select is a register as well. The
  sum of the two squares is registered before the norm adds it, which takes the one spare
  cycle of the step. A step now takes exactly 16 cycles.
- ``top_result_queue``: ``res_ready`` reaches only ``res_valid`` and one register, and the
  queued count follows a cycle later. The eigen engine's ready is handled in the same way,
  and ``ended_ready`` to the covariance unit is a register of its own.

Results
-------

Placement runs with the flow of the working tree on the same day, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst RTL path
   * - 87fd71a
     - -1.556
     - -44.0
     - manifold RAM to ``manifold_word``
   * - RAM registers, operand stage, select copies
     - -1.991
     - -30.3
     - ``u_search.row`` to ``best_row`` (2.2 mm apart)
   * - found registers, eigen pop registered
     - -1.529
     - -22.2
     - ``ended_hold_valid`` to ``ram_wdata``, -0.79
   * - ``ended_ready`` registered
     - -0.908
     - -15.6
     - ``best_score`` to ``best_row``
   * - 68f2235, squarer select registered
     - -1.700
     - -19.8
     - ``result_hold_valid`` to the port ``desc_ready``

In the last run the worst path runs from the 38-bit compare of the best score to
``best_row``, which the placer puts next to the time-stamp unit, 2 mm west of the compare.
After it, the paths at -0.74 ns and -0.36 ns come from partition 3's scan pins, which are
stitched in the layout, followed by ``ended_hold_valid`` to ``ram_wdata`` (-0.36 ns) and
the eigen multipliers' operand selects (-0.34 ns).

A trial that moved the ``best_row`` update a cycle behind the compare placed the new
register beside ``best_row`` again and ended at -1.64 ns, with ``ended_hold_valid`` to
``ram_wdata`` at -1.64 ns. We took it back. The committed RTL (68f2235) differs from the
best run only by the squarers' select register, and ended at -1.70 ns on a path from the
result queue's hold flag through ``desc_ready`` to its port, with ``u_timestamp.frac`` to
``arrival`` at -0.87 ns and the eigen operand selects at -0.59 ns. Between runs the placer moves units along the
band by up to 2 mm, so that a path of the previous run can come back at a new place.

Open
----

- The target of -0.39 ns is not reached in a repeatable way. The remaining paths cross the
  band between units (the search's compare and the time stamp, the result queue's holds
  and its RAM), which would need the units placed in regions or a register at each end.
- The scan pin paths of partition 3 are not RTL paths.
- Hold, the clock tree and routing were not run.
