=====================================================
make signoff from a fresh clone, and release 1.0
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of commit a64ebda, with
an empty build folder and the default 8 threads: both levels from RTL to GDS with their
ECO stages, the whole sign-off of ``aoa_part`` and then of ``aoa_top`` (both modes each,
``-j 12``), and the project's own checks. It took 60 minutes and ended::

    make signoff: both levels and every own check passed

The layouts are byte for byte those of the working build at the same commit (the final
DEF's checksums agree), from which the views, pictures and documents' tables were made.

Sign-off, with --record
=======================

The command renewed ``runs/signoff.csv`` (committed in 0c47b4d). Its ``record`` check is
therefore not applicable in this run. Report lines, partition then top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        15 of 15 items passed, 28 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 116 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  corners      12 of 12 items passed, 168 s
    PASS  slack        42 of 42 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 282 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  clocks       10 of 10 items passed, 283 s
    PASS  sdc          20 of 20 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  power        3 of 3 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 435 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  rtl          7 of 7 items passed, 671 s
    PASS  lvs          11 of 11 items passed, 705 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS aoa_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  electrical   19 of 19 items passed, 347 s
    PASS  slack        45 of 45 items passed, 355 s
    PASS  corners      12 of 12 items passed, 360 s
    PASS  macros       15 of 15 items passed, 363 s
    PASS  crossings    6 of 6 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  constrained  19 of 19 items passed, 754 s
    PASS  clocks       22 of 22 items passed, 754 s
    PASS  sdc          22 of 22 items passed, 756 s
    PASS  routing      6 of 6 items passed, 1187 s
    PASS  gatesim      22 of 22 items passed, 1276 s
    PASS  power        5 of 5 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  rtl          7 of 7 items passed, 1698 s
    PASS  lvs          12 of 12 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS aoa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules and density were not run (the command leaves them out above
10,000 cells), and each level's notes list what the checks left out, as in every run.

Own checks
==========

All five passed in the same run, logs under the clone's ``build/signoff/``::

    scan: pass, 11 chains, 742 cycles        (aoa_part; a wrong length fails, as it must)
    scan: pass, 60 chains, 809 cycles        (aoa_top; a spliced chain fails, as it must)
    rtl: xprop: pass, 24 controls known for 2000 core cycles
    netlist: xprop: pass, 24 controls known for 2000 core cycles
    flat timing: pass, func and shift, slow and fast (worst hold +0.026 ns, func fast)
    layout check: pass                       (both levels)
    aoa_top floorplan check: PASS            (and aoa_part)

Release
=======

With the record committed, both levels were signed off again at the release bars
(``signoff run signoff/aoa_part.toml --release -j 8``, then the top with the partition's
report), at commit 0c47b4d on the same build. Only the record had changed since a64ebda.
The two runs took 47 minutes together::

    PASS  bench        15 of 15 items passed, 17 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS aoa_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 2160 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - aoa_part
     - aoa_top
   * - setup slack, slow, func
     - +0.655 ns
     - +0.146 ns
   * - hold slack, fast, func
     - +0.092 ns
     - +0.026 ns
   * - clock skew, insertion, worst clock-pin slew (typical)
     - 0.375 ns, 1.563 ns, 95 ps
     - 0.422 ns, 2.647 ns, 103 ps
   * - cell area, utilization
     - 750,175 um2, 63.6%
     - 1,462,942 um2, 89.7% (of the core with the partitions)
   * - power (typical), static IR drop
     - 59.5 mW, 0.099%
     - 297.0 mW (242.3 mW in the partitions), 0.111%
   * - lines, branches
     - 99.06%, 98.58%
     - 99.11%, 97.99%
   * - mutants, all and control draws
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - workload
     - (own bench)
     - 120 packets in 34,101 cycles

Not met or not checked
======================

- The bench's runs took 76 s of CPU in the record run against the 40 s that the command
  asks for (runs/2026-12-23-bench.rst); the command notes it and passes.
- The top's four survivors (20, 23, 28, 94) and the partition's two keep their written
  reasons (runs/2026-12-23-bench.rst, runs/2026-12-23-aoa_part-mutants.rst).
- The top's hold margin at the fast corner is +0.026 ns in sign-off and +0.026 ns in
  flat timing.
- The offsets are judged only by the layout check, since the command does not judge the
  schedule.
