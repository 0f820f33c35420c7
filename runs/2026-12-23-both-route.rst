==========================================================
Both levels routed on the 2:1 outline with the supply ring
==========================================================

RTL 68f2235. ``make flow-routed`` at the default 8 threads takes both levels from RTL
through synthesis, scan, the clock trees with the skew schedule, routing, the ECO rounds,
GDS and the partition's three timing views in about 3.5 minutes of wall time (11 minutes
of CPU). The final figures below come from flow commit 7c3c012, built from an empty
folder. The same layouts are signed off in runs/2026-12-23-both-signoff.rst.

What changed since the last routed runs
=======================================

- The partition's core is 1,097.28 um wide, which gives the die a 2:1 outline at 62% in
  the partitions and 64% in the top's own area (specification, Floorplan).
- The top has a supply ring round its core, with the TopMetal1 straps run out to it. No
  strap had crossed the partitions' row, so the sample strip, the partitions and the
  band were three parts of each supply net. The core margin grew to 19.20 um across and
  18.90 um up, and the die to 4,518.24 x 2,268.00 um (1.99:1).
- The top's loop group is tuned short of its offset by the drift that routing adds to its
  pins on average (0.077 ns slow, 0.036 ns fast).
- The route stage ends with up to two ECO rounds on the extracted wires (commits 0a7921a,
  5da026b and 7c3c012): capacitance and slew misses are repaired, and the offset groups'
  cells are sized again.

Why the ECO rounds
==================

The first layouts of this outline (commit 06ffd65, placed at 7 threads) passed the
layout check, but with little to spare, and two problems came out after them:

- The partition's first whole sign-off run failed ``electrical`` on
  ``u_snap_ram.u_macro/A_DOUT[30]``: 277 fF at the slow corner against the RAM pin's
  64 fF. The flow's routed report showed the same miss, global route had not. The
  detailed router had taken the net round the snapshot RAM, which stands flush with the
  east edge: 2,669 um of wire between pins 150 um apart. One repair buffer now drives it.
- Built from an empty folder at 8 threads, the top placed differently, and its loop group
  missed the window at the slow corner by 0.004 ns::

      VIOLATION: loop  slow  64 pins, offset +0.141 to +0.354 ns, intended +0.20, worst error 0.154 ns

  Routing had moved single pins by 0 to 0.11 ns against the clock stage's estimate. The
  latest pins were behind ``sg13g2_buf_2``, the fastest cell on the list, so only
  removing their cell could help. The ECO round now lets each delay cell take any master
  of the list, or go, on the extracted wires, and lets an SRAM pin take a cell, or climb
  one more tree buffer and take one. A second round sizes the cells added in the first on
  their own wires.

.. list-table:: Worst offset error (limit 0.15 ns), top built at 8 threads
   :header-rows: 1

   * - Group, corner
     - Before the rounds
     - After
   * - loop, slow
     - 0.154 ns
     - 0.116 ns
   * - loop, fast
     - 0.128 ns
     - 0.121 ns
   * - sram, slow
     - 0.111 ns (0.167 ns once the partition's views changed)
     - 0.096 ns
   * - sram, fast
     - 0.129 ns
     - 0.138 ns

The rounds take about 20 s at the top and add 3 SRAM cells, resize 24 loop cells and
remove 3. In the partition they add the repair buffer and resize 8 port cells (worst port
error 0.131 to 0.114 ns). A first version sized the top's SRAM cells against the clock
stage's shares (0.10 ns slow, 0.15 ns fast) and left the fast corner 0.174 ns off; the
rounds now size against the 0.15 ns window at both corners.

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
     - +0.047 / +2.072 ns
     - +0.250 / +1.816 ns
   * - hold slack slow / fast
     - +0.149 / +0.048 ns
     - +0.077 / +0.028 ns
   * - sram offset slow / fast (intended -0.25)
     - -0.365 to -0.283 / -0.148 to -0.111 ns
     - -0.346 to -0.308 / -0.148 to -0.112 ns
   * - port offset slow / fast (intended +0.20)
     - +0.230 to +0.307 / +0.086 to +0.127 ns
     -
   * - loop offset slow / fast (intended +0.20)
     -
     - +0.209 to +0.316 / +0.079 to +0.135 ns
   * - worst offset error (limit 0.15)
     - 0.139 ns
     - 0.138 ns
   * - core_clk skew slow / fast (limit 0.6)
     - 0.412 / 0.179 ns
     - 0.411 / 0.170 ns
   * - insertion delay, latest register (limit 2.7 / 5.1)
     - 1.905 ns
     - 2.967 ns
   * - trunk to partition clock pins (limit 2.4)
     -
     - 0.762 to 0.824 ns
   * - apb_pclk, tbase_clk skew slow
     -
     - 0.002, 0.019 ns
   * - hold buffers (limit 2% of cell area)
     - 6,780 um2, 0.91%
     - 10,905 um2, 0.75%
   * - channels between partitions (limit 30)
     -
     - 19.68, 20.16, 20.16 um
   * - verdict
     - pass
     - pass

The top's utilization line in the layout check (89.6%) counts the partitions as macros.
The top's own area is 64.0% placed and the partition 62.0% (floorplan check).

Excerpt of the top's report::

    ok:        sram  fast   4 pins, offset -0.148 to -0.112 ns, intended -0.25, worst error 0.138 ns
    ok:        loop  slow  64 pins, offset +0.209 to +0.316 ns, intended +0.20, worst error 0.116 ns
    ok:        loop  fast  64 pins, offset +0.079 to +0.135 ns, intended +0.20, worst error 0.121 ns
    ok:        core_clk   slow insertion 2.967 ns at the latest register (limit 5.1)
    ok:        hold buffers 10905 um2, 0.75% of 1453519 um2 of cells (limit 2%)
    layout check: pass

With its offset window narrowed to 0.10 ns in a scratch copy, the check failed on the
routed partition with three violations. Given a router report of this round with one
short, it failed on ``router DRC: 1 violations``.

Floorplan check (make check-floorplan)
======================================

Both levels PASS: every instance placed, every flop a scan flop reached by scan_en,
placed utilization 62.0% (partition) and 64.0% (top's own area), the top's die
4,518.2 x 2,268.0 um at 1.99:1, macros and pins where the specification puts them.

Flat timing (make check-flat)
=============================

The routed top with its four routed partitions and their parasitics, one session for
each mode and corner (25 s in all on 4 threads). The port budgets count from the top's
own registers, as in the top's sign-off. On these layouts the partitions' registers had
moved that reference, and a scan input read 0.197 ns short of hold at the slow corner
that the top alone meets by 0.077 ns (commit c917e38 changed the reference).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Endpoints
   * - func, slow
     - +0.047 ns
     - +0.070 ns
     - 78,507
   * - func, fast
     - +1.822 ns
     - +0.020 ns
     - 78,507
   * - shift, slow
     - +19.946 ns
     - +0.070 ns
     - 75,653
   * - shift, fast
     - +22.222 ns
     - +0.020 ns
     - 75,653

The worst setup paths lie inside a partition and equal the partition's own figure. The
check reads one nominal extraction of each level for both corners.

Scan, equivalence and four-state reset
======================================

- ``tests/scan/run.sh``: 11 chains shift at the partition and 60 at the top, and both
  benches fail against a wrong chain length. The chain check fails on a chain with one
  flop spliced in from another clock's chain (``chain 46 (core_clk) holds
  u_time_base.gray[18] of tbase_clk``).
- ``make equiv-ci``: the routed partition against its RTL, the synthesized top against
  its RTL, and the routed top against the synthesized top, each proved equivalent. The
  last takes 3 s, register by register. A copy of the routed top with one NAND2 turned
  into a NOR2 was found not equivalent (exit 1), with the changed instance named as the
  suspect.
- ``make xprop``: 24 control outputs known for 2,000 core cycles after reset, on the RTL
  and the netlists.
