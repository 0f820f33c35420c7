=============================
aoa_top placement, first runs
=============================

The first top placement (RTL at 5f15e1e, partition abstract from its placed DEF) ended
at -12.98 ns. The worst path ran from ``u_part2/open_ready`` into the open-link relay of
partition 2, through a NAND2 whose output net carried 0.52 pF::

    1    0.52    4.99    4.80   10.26 v g_link[2]...u_relay._0446_/Y (sg13g2_nand2_1)
    1    0.52    7.67    7.33   17.59 ^ g_link[2]...u_relay._0498_/B1 (sg13g2_o21ai_1)

The NAND2 stood at y = 20 um, in the six-row strip below the partitions that holds the
sample port buffers, and its load at y = 2,077 um, above them. The placer had filled
the strip with band logic, and repair left 207 slew and 182 capacitance violations.

We opened the strip only below each partition's sample pins (20 um beyond them) and
blocked the rest, and gave repair a wire length limit of 800 um.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - before
     - -12.98
     - -505.9
     - relay of the open link, long wires
   * - after
     - -1.78
     - -355.5
     - ``u_search`` multiplier partial products
   * - at 514b828
     - -1.53
     - -71.6
     - ``u_search.score_ready`` to ``best_row``

At 514b828 the violating endpoints by unit were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Worst path
   * - u_search
     - 109
     - -1.53
     - ``score_ready`` to ``best_row[1][3]``
   * - u_result_queue
     - 7
     - -1.25
     - port ``res_ready`` to ``results_queued[7]``
   * - u_covariance
     - 67
     - -0.39
     - ``a_odd`` to ``old_w2[40]``
   * - u_eigen
     - 36
     - -0.36
     - ``phase[1]`` to a multiplier partial product

These are RTL paths. The target of -0.39 ns at placement is not met at the top. The
top holds 86,696 cells (about 1.33 mm2 of cells after the scan swap). With the placement
growth set to the measured 1.04 the top's own area reached 63.9% (62.1% before), its
band is 714 um tall and the die 3.84 x 2.60 mm. The denser band moved the worst slack
from -1.53 to -1.90 ns, on the same ``u_search`` path. The grid of the band, the partitions and the sample strip are three
parts, each fed by its own TopMetal2 straps at both ends. Hold, the tree and routing were
not run.
