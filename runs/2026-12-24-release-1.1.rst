==================================================
make signoff from a fresh clone, and release 1.1
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of commit 6d6b6c6, with
an empty build folder and the default 8 threads: both levels from RTL to GDS with their
ECO stages, the whole sign-off of ``aoa_part`` and then of ``aoa_top`` (both modes each,
``-j 12``), and the project's own checks. It took 37 minutes and ended::

    make signoff: both levels and every own check passed

A second fresh clone of the same commit, built with ``make flow-routed`` for the views,
gave GDS files of the same bytes (md5 b0084853... for the partition, 9c6b0182... for the
top). The views, pictures, documents' tables, fingerprints and the spare dry run were made
from that second build.

Sign-off, with --record
=======================

The command renewed ``runs/signoff.csv`` (committed in 8f1564c), so its ``record`` check
was not applicable in this run. The clone has no lock folder beside it, so ``lock`` was
not applicable there either; ``signoff run signoff/LEVEL.toml --only lock`` in the working
checkout passed at both levels (2 of 2 items each). The last lines of each level::

    PASS  rtl          7 of 7 items passed, 445 s
    PASS  drc          3 of 3 items passed, 454 s
    SIGNOFF PASS aoa_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  lvs          12 of 12 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS aoa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Electrical passed at the top with the worst data slew at 0.7453 ns (``_4321_`` A, slow),
where the fresh clone of b4a7b7f had failed on the same pin at 0.7519 ns; the ECO stage of
6d6b6c6 repairs to 0.72 ns. The bench note is unchanged in kind: the top's runs took 42 s
against the 40 s that the command asks for, which it notes and passes.

Own checks
==========

All seven passed in the same run, logs under the clone's ``build/signoff/``::

    scan: pass, 11 chains, 746 cycles        (aoa_part; a wrong length fails, as it must)
    scan: pass, 60 chains, 813 cycles        (aoa_top; a wrong length fails, as it must)
    rtl: xprop: pass, 24 controls known for 2000 core cycles
    netlist: xprop: pass, 24 controls known for 2000 core cycles
    ok:        func  slow setup WNS +0.611 ns  TNS 0.000 ns  0 of 78980 endpoints failing
    ok:        func  fast hold  WNS +0.051 ns  TNS 0.000 ns  0 of 78980 endpoints failing
    flat timing: pass, func and shift, slow and fast
    crossings: every group met (worst +0.991 ns, Gray count, slow)
    layout check: pass                       (both levels)
    aoa_top floorplan check: PASS            (and aoa_part)
    equivalence of aoa_part: exit 0          (final netlist against RTL)
    equivalence of aoa_top: exit 0           (synthesized against RTL, routed against synthesized)

The chain checks count the spare flops as members: 42 on 8 of the partition's chains and
65 on 4 of the top's core chains.

Release
=======

With the record committed, both levels were signed off again at the release bars
(``signoff run signoff/aoa_part.toml --release -j 10``, then the top with the
partition's report), at commit 8f1564c on the same build::

    PASS  mutants      2 of 2 items passed, 450 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS aoa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 42 s
    PASS  drc          3 of 3 items passed, 1145 s
    PASS  lvs          12 of 12 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1272 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's run took 12 minutes and the top's 21. The top's bench note read 49 s in
this run, against 42 s in the recorded one.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - aoa_part
     - aoa_top
   * - setup slack, slow, func
     - +0.652 ns
     - +0.612 ns
   * - hold slack, fast, func
     - +0.051 ns
     - +0.055 ns
   * - clock skew, mean arrival, worst clock-pin slew (typical)
     - 0.387 ns, 1.558 ns, 100 ps
     - 0.443 ns, 2.574 ns, 120 ps
   * - cell area, utilization
     - 764,848 um2, 64.4%
     - 1,530,831 um2, 90.4% (of the core with the partitions)
   * - power (typical), static IR drop
     - 59.8 mW, 0.120%
     - 299.3 mW (239.4 mW in the partitions), 0.112%
   * - worst data slew, slow
     - 0.710 ns
     - 0.745 ns
   * - coverage, lines and branches
     - 99.06%, 98.58%
     - 99.11%, 97.99%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20

Hand-off views
==============

``make views`` in the second clone wrote and read back every view of both levels.
``make views-ports SIGNOFF_REPORTS=`` the sign-off reports of this run first failed at
one port::

    views: FAIL aoa_top func slow Liberty against sign-off: min input desc_valid: 0.6219 against 0.6582 ns (-0.0363, margin 0.0357)

The router's timer speeds up a gate whose inputs carry one signal (its joint inputs), and
sign-off's timer has no such term. On ``desc_valid``'s hold path the a22oi_1
``u_descriptor._2614_`` has A1 and B2 on one net, and ``report_dcalc`` gives ``Inputs that
switch together: delay -0.0306, slew -0.0144``, which with the next inverter's slower
input makes the router's path 0.034 ns shorter than sign-off's (0.7130 against 0.7471 ns
from the reference clock pin to D). ``desc_data[32]`` has the same at
``u_descriptor._4262_`` (0.0118 ns). With the term off, the router's slack on both paths
rises by 0.035 and 0.012 ns, to the same offset from sign-off as every other core input,
and a slow model written so reads ``desc_valid`` at 0.6570 against 0.6582 ns. The views'
Liberty step now turns the term off through the tools' hook (8c42699, 25f0b2f).
``make views`` and ``make views-ports`` then ran again in the same clone at 25f0b2f, which
wrote and read back every view, and every port passed at every corner::

    views: PASS aoa_top func slow Liberty against sign-off: every port within 0.035 ns and its pin wire's delay
    views: PASS aoa_top func typ Liberty against sign-off: every port within 0.035 ns and its pin wire's delay
    views: PASS aoa_top func fast Liberty against sign-off: every port within 0.035 ns and its pin wire's delay
    views: PASS aoa_part func slow Liberty against sign-off: every port within 0.09 ns

At slow the top's inputs now lie between -0.0095 ns (``scan_in[59]``, hold) and +0.0163 ns
(``scan_in[37]``, hold) of sign-off, and the longest pin wire is that of ``scan_in[37]``,
which widens its allowance to 0.0599 ns. The hand-off SDC of each mode reproduces its
source within 0.001 ns at every port.

Not run or not met
==================

- The partition's flow views, which the top's sign-off reads, are written by
  ``flow/abstract.tcl`` with the joint-input term on. They are judged by ``make
  views-ports`` within the partition's 0.090 ns margin, and a change to them would
  rebuild the top, so they stay as built in 1.1.
- The spare dry run is a dry run: its edited top is not signed off.
