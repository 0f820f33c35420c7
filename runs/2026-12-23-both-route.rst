==========================================================
Both levels routed on the 2:1 outline with the supply ring
==========================================================

Flow commit 06ffd65, RTL 68f2235. One ``make -j2 flow-routed THREADS=7`` from an empty
build folder took both levels from RTL through synthesis, scan, the clock trees with the
skew schedule, routing, GDS and the partition's three timing views in 3 minutes 4 seconds
of wall time (9.5 minutes of CPU). The checks below ran on those layouts.

What changed since the last routed runs
=======================================

- The partition's core is 1,097.28 um wide, which gives the die a 2:1 outline at 62% in
  the partitions and 64% in the top's own area (specification, Floorplan).
- The partition's offset groups are tuned to equal shares of the 0.15 ns window at both
  corners.
- The top has a supply ring round its core, with the TopMetal1 straps run out to it. No
  strap had crossed the partitions' row, so the sample strip, the partitions and the
  band were three parts of each supply net; the ring joins them. The core margin grew to
  19.20 um across and 18.90 um up, and the die to 4,518.24 x 2,268.00 um (1.99:1).
- The top's loop group is tuned short of its offset by the drift that routing adds to
  its pins (0.077 ns slow, 0.036 ns fast).

Layout check (make check-layout)
================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``aoa_part``
     - ``aoa_top``
   * - router DRC, unrouted nets
     - 0, 0
     - 0, 0
   * - setup slack slow / fast
     - +0.047 / +2.035 ns
     - +0.507 / +1.885 ns
   * - hold slack slow / fast
     - +0.149 / +0.048 ns
     - +0.207 / +0.085 ns
   * - sram offset slow / fast (intended -0.25)
     - -0.365 to -0.283 / -0.148 to -0.111 ns
     - -0.366 to -0.279 / -0.150 to -0.114 ns
   * - port offset slow / fast (intended +0.20)
     - +0.185 to +0.236 / +0.069 to +0.096 ns
     -
   * - loop offset slow / fast (intended +0.20)
     -
     - +0.193 to +0.338 / +0.079 to +0.131 ns
   * - worst offset error (limit 0.15)
     - 0.139 ns
     - 0.138 ns
   * - core_clk skew slow / fast (limit 0.6)
     - 0.341 / 0.148 ns
     - 0.448 / 0.170 ns
   * - insertion delay, latest register (limit 2.7 / 5.1)
     - 1.834 ns
     - 2.824 ns
   * - trunk to partition clock pins (limit 2.4)
     -
     - 0.721 to 0.774 ns
   * - apb_pclk, tbase_clk skew slow
     -
     - 0.006, 0.061 ns
   * - hold buffers (limit 2% of cell area)
     - 6,780 um2, 0.91%
     - 8,357 um2, 0.57%
   * - channels between partitions (limit 30)
     -
     - 19.68, 20.16, 20.16 um
   * - verdict
     - pass
     - pass

The top's utilization line in the layout check (89.8%) counts the partitions as macros;
the top's own area is 64.1% placed (floorplan check).

Excerpt of the top's report::

    ok:        sram  fast   4 pins, offset -0.150 to -0.114 ns, intended -0.25, worst error 0.136 ns
    ok:        loop  fast  64 pins, offset +0.079 to +0.131 ns, intended +0.20, worst error 0.121 ns
    NOTE:      loop  slow  64 pins, offset +0.193 to +0.338 ns, intended +0.20, worst error 0.138 ns
               (listed in signoff/pending as aoa_top-layout-offset-loop-slow, but met in this run)
    ok:        core_clk   slow skew 0.448 ns over 9495 registers (limit 0.60)
    ok:        hold buffers 8357 um2, 0.57% of 1469571 um2 of cells (limit 2%)
    layout check: pass

The pending rows for the offsets were removed after this run.

Floorplan check (make check-floorplan)
======================================

Both levels PASS: every instance placed, every flop a scan flop reached by scan_en,
placed utilization 62.0% (partition) and 64.1% (top's own area), the top's die
4,518.2 x 2,268.0 um at 1.99:1, macros and pins where the specification puts them.

Flat timing (make check-flat)
=============================

The routed top with its four routed partitions and their parasitics, one session for
each mode and corner (25 s in all on 6 threads):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Endpoints
   * - func, slow
     - +0.047 ns
     - +0.149 ns
     - 78,514
   * - func, fast
     - +1.930 ns
     - +0.048 ns
     - 78,514
   * - shift, slow
     - +20.211 ns
     - +0.149 ns
     - 75,660
   * - shift, fast
     - +22.280 ns
     - +0.048 ns
     - 75,660

The worst paths at every mode and corner lie inside a partition and equal the
partition's own figures; the paths across the partition edge have more slack. The check
reads one nominal extraction of each level for both corners.

Equivalence
===========

The routed top against its synthesized netlist, register by register, with scan_en and
scan_mode held at 0: equivalent in 3 s. The checker dropped 94,586 instances of the routed
side, 94,585 of them filler cells. A copy of the routed netlist with one NAND2 turned into a NOR2 was found
not equivalent (exit 1), with the changed instance named as the suspect.
