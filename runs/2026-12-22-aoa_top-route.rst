=============================================
aoa_top clock tree, skew schedule and routing
=============================================

The top was routed on the RTL with the long top-level paths registered (commits up to
68f2235), against the routed partition's abstract. Synthesis to GDS takes about eight
minutes on 4 threads. The scan chains are stitched after global placement: 14 core
chains of 678 or 679 flops, 92 flops on the APB chain and 138 on the time-base chain.

Tree and trunk
==============

The tree builder balances the top's registers against the partitions' registers, whose
insertion delay it takes from the partition's timing view. The partitions' clock pins
are reached first and the top's own registers last:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Limit (ns)
   * - partition clock pins
     - 0.90 to 1.22
     - 2.4
   * - top registers, latest
     - 2.94
     - 5.1
   * - top registers, skew outside the offset groups
     - 0.43
     - 0.6

Loop group
==========

The loop group is listed by ``flow/loop_registers.tcl`` from the placed top's slack: 64
registers of ``u_eigen`` under 0.3 ns of setup slack whose next stage keeps 0.6 ns or
more. Its first routed offsets at the slow corner were +0.246 to +0.382 ns, 0.182 ns
beyond the intent, because routing moved them by up to 0.1 ns, while the clock stage had
left them at +0.207 to +0.284 ns. The group is now tuned to 0.05 ns of its allowance at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - sram slow (ns)
     - sram fast (ns)
     - loop slow (ns)
     - loop fast (ns)
   * - before
     - -0.343 to -0.274
     - -0.141 to -0.121
     - +0.246 to +0.382
     - +0.095 to +0.155
   * - after
     - -0.357 to -0.256
     - -0.147 to -0.113
     - +0.236 to +0.374
     - +0.093 to +0.148

The tighter tuning did not hold through routing: the loop group still misses at the slow
corner by 0.024 ns (worst error 0.174 ns against 0.15). Its 31 delay cells are the same
in the clocked and the routed layout (8 buf_1, 5 buf_2, 18 dlygate4sd1_1), so the move
comes from the routed wires against placement's estimate. Tuning the group again on
extracted wires, with a routing ECO, is the next step. The sram group and the loop group
at the fast corner are within the allowance.

Routed figures
==============

Every partition input and every gate that a partition drives has a diode beside it (660
in all), since the partition's abstract carries no antenna values. The detailed route
ends with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    gds: wrote /var/cache/aoa/pd/b2/aoa_top/aoa_top.gds, top cell aoa_top, 702 cells

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Hold buffers
   * - placement, ideal clocks
     - -1.056
     -
     -
   * - clock tree
     - +0.164
     - +0.100
     - 0.4% (5,790 um2)
   * - routed, flow's extraction
     - +0.193
     - +0.091
     - 0.86% (12,508 um2)

The channels between the partitions are 19.7 to 20.2 um, within the 30 um limit.
