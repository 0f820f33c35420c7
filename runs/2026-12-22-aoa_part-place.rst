==============================
aoa_part placement, first runs
==============================

The first full synthesis of the partition (RTL at f65a6cd) gave 43,015 cells, 7,381
registers and 693,520 um2 of cells. The outline was sized from that area with a
placement growth of 1.08 for port buffers and repair, which left the placed
utilization at 60.0% against the 62% target::

    outline: cells 693520 um2, scan 107137 um2, placed 1214402 um2, core 934.56 x 2097.90 um
    Design area 1177312 um^2 60% utilization.

Placement and repair added 3.4% to the cells after the scan swap, not 8%. We set the
growth to the measured 1.035, and the same netlist then placed at 61.8%.

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Core (um)
     - Utilization
     - WNS (ns)
   * - before
     - 1.08
     - 934.56 x 2097.90
     - 60.0%
     - +0.354
   * - after
     - 1.035
     - 934.56 x 2037.42
     - 61.8%
     - +0.348

Setup is met at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV and
0.23 ns uncertainty. Hold, routing and the tree were not run in this round. At 514b828
the partition had 35,305 cells and placed at 61.9% with +0.366 ns, in a core of 934.56 x
1848.42 um. The width is set by the 512x64 RAM and the 150 um pin column, so the
partition stands about 1.85 mm tall, against the 1.5 mm of the first estimate.
