==========================
Top placement prediction
==========================

The top placed at -0.679 ns WNS on the layouts of commit 59e02e5, against a routed result
of +0.419 ns and the specification's bar of -0.39 ns at placement. The result queue's
loops were already gone (commit f14fed6). Two causes remained, and each was fixed in the
flow.

Scan hops on functional nets
============================

The worst path started at a 1x flop whose Q drove 0.18 pF::

     4    0.18    1.11    1.05    1.05 ^ u_eigen.square_sum[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    ...
                                 -0.68   slack (VIOLATED)

Four of its five loads sat within 30 um. The fifth was the scan input of
``u_reset.u_core_link.stage1``, 822 um away, which the chain's serpentine reached across
the covariance RAMs. At the top 325 of 9,744 hops were longer than 100 um and 52 longer
than 300 um (121 and 15 in the partition), and every one hung its wire on the source's
functional net. The stitching now starts each hop longer than 100 um at a ``sg13g2_buf_2``
beside its source flop (commit fa987b9, 328 buffers at the top). Placed again from the
same floorplan and partition views, the top read -0.213 ns WNS and -2.415 ns TNS.

Length buffers on the partition links
=====================================

The full rebuild with the new stitching also changed the partition and its timing views,
and the top then placed at -1.169 ns (TNS -15.527) on another path::

     6    0.03    0.18    0.41    0.41 ^ u_join.word_count[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     2    0.14    0.45    0.52    0.92 ^ _4942_/X (sg13g2_and2_2)
     1    0.12    0.75    0.73    2.23 ^ max_length14748/X (sg13g2_buf_1)
     1    0.15    0.92    0.99    3.22 ^ max_length14749/X (sg13g2_buf_1)
    ...
                                 -1.17   slack (VIOLATED)

This is the join's ready to partition 3's snapshot relay, 3.3 mm along the band in one
cycle. Length repair buffers such a wire with the smallest buffer, and nothing sized it
before the clock stage, whose setup repair then mended it (+0.478 ns routed). The
placement stage now runs setup repair after length repair (commit fc13b9a), so that the
placed figure sees the same sizing. The relay is registered both ways, so the link holds
no loop, and no register stage was added.

Results
=======

Both levels built from the same floorplans at 8 threads; figures from the flow's own
reports (``place_summary.txt``, ``final_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Placed WNS
     - Placed TNS
     - Final setup (slow)
     - Final hold (fast)
   * - aoa_top
     - 59e02e5
     - -0.679 ns
     - -4.506 ns
     - not routed
     -
   * - aoa_top
     - fa987b9
     - -1.169 ns
     - -15.527 ns
     - +0.478 ns
     - +0.036 ns
   * - aoa_top
     - fc13b9a
     - +0.427 ns
     - 0
     - +0.494 ns
     - +0.037 ns
   * - aoa_part
     - fa987b9
     - +0.324 ns
     - 0
     - +0.682 ns
     - +0.049 ns
   * - aoa_part
     - fc13b9a
     - +0.460 ns
     - 0
     - +0.637 ns
     - +0.065 ns

Placement now predicts the routed setup slack within 0.07 ns at the top and 0.18 ns in
the partition. Setup repair at placement rebuilt 994 cones of logic at the top, which the
equivalence proofs of the routed netlists must cover again.

The clock-slew limit on offset cells (commit 8194dfc) changed the partition's final
layout and with it its timing views, and the released top (a64ebda) places at +0.369 ns
and ends at +0.145 ns in the flow (+0.146 ns in sign-off).
