=====================================================================
2026-12-25: release 1.4, function repairs and one core clock domain
=====================================================================

Release 1.4 mends five faults of the 1.3 RTL and the core clock's skew over both levels,
in one new layout of both levels. Each fault has its own run record (begin-range,
eigen-start, register-faults, reset-crossings) with the test that failed before the mend,
and the bench cases are in runs/2026-12-25-bench-faults.rst. The skew is in
runs/2026-12-25-core-skew.rst and the chain trace in CI in runs/2026-12-25-scan-ci.rst.

The layouts come from commit 6e75597. ``make signoff SIGNOFF_ARGS=--record`` ran once in a
fresh clone of it with 8 threads and wrote the record (commit 6767543). The document
tables, the pictures and the layout fingerprints were made from the same build.

Sign-off
========

=====================  ==================  ==================
Figure                 ``aoa_part``        ``aoa_top``
=====================  ==================  ==================
Verdict                SIGNOFF PASS        SIGNOFF OPEN
Checks passed          29                  29, mutants open
Setup slack (slow)     +0.603 ns           +0.517 ns
Hold slack (fast)      +0.058 ns           +0.098 ns
Power (typical)        46.31 mW            226.27 mW
Synthesized cells      33,506              81,716
Cell area              765,470 um2         1,504,889 um2
Coverage               99.07%, 98.52%      99.13%, 98.05%
Mutants                96.7%, control 90%  83.3%, control 90%
IR drop                0.085%              0.091%
Clock-pin slew         107.5 ps            99.8 ps
=====================  ==================  ==================

The top's mutant check found 25 of 30 (at least 26 are needed) with the bench of 6e75597::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    note: survivor 10 (all): rtl/top_snapshot_join.sv:189: u_join.stage_size_q[8] stuck at 0
    note: survivor 22 (all): ... stuck at 1 at pin CLK of u_part3.u_sample_in.g_odd_entry[6].u_gate.u_cell
    note: survivor 23 (all): rtl/top_search_square.sv:14: u_search.g_square[1].u_square.low_part[1] stuck at 1
    note: survivor 28 (all): rtl/part_tracker.sv:605: u_part2.u_tracker.snap_write_first inverted
    note: survivor 30 (all): rtl/part_lane.sv:679: u_part0.g_lane[2].u_lane.sum_im[20] inverted

Own checks
==========

Every own check of ``make signoff`` passed on the same build:

- ``check-layout``: the core clock over both levels spreads 0.480 ns at the slow corner
  (2.852 to 3.332 ns) and 0.224 ns at the fast one. The partitions' clock pins lie within
  0.049 ns of their goals, and the port group stands +0.152 to +0.309 ns (slow) and
  +0.058 to +0.132 ns (fast) from the top's mean. The worst group error is 0.144 ns (top
  sram, fast).
- ``check-flat``: func and shift at slow and fast, worst setup +0.517 ns and worst hold
  +0.058 ns.
- ``check-crossings``: every crossing row met, and the reset-domain check passes on the
  routed top.
- ``check-floorplan``: the floorplan and the chain trace of both placed levels (11 chains
  of the partition, 60 of the top).
- ``scan-shift``, ``xprop``, ``equiv-ci`` and ``model`` (67 passed, 1 expected failure).

Release runs
============

``signoff run signoff/LEVEL.toml --release`` ran at both levels at commit 1f37f10, in the
record run's clone on its layouts. Between the record and these runs only the bench
changed: an exact time check and a channel-13 packet in the ``low_bits`` case
(runs/2026-12-25-top-mutants.rst), which catch the top's survivors 10 and 22.

=====================  ==================  ==================
Figure                 ``aoa_part``        ``aoa_top``
=====================  ==================  ==================
Verdict                SIGNOFF PASS        SIGNOFF PASS
Checks passed          30                  31
Mutants                96.7%, control 90%  90.0%, control 90%
Record                 14 of 14 equal      17 of 17 equal
=====================  ==================  ==================

The top's three survivors are 23 and 30, which change no port, and 28, which matters only
with fewer than three words free in a snapshot FIFO, a state that the interface's
collision rules keep the top from reaching. The bench's runs took 145 s of CPU in the
top's release run, on a loaded machine, against the command's 40 s.

Views
=====

``make views`` wrote and read back every view of both levels. ``make views-ports`` against
the record run's sign-off reports passed the partition at every corner and failed the top
on ``desc_valid`` alone, on the hold side, at every corner::

    views: FAIL aoa_top func slow Liberty against sign-off: min input desc_valid: 1.0996 against 1.3665 ns (-0.2669, margin 0.0354)
    views: FAIL aoa_top func typ Liberty against sign-off: min input desc_valid: 0.6318 against 0.7860 ns (-0.1541, margin 0.0354)
    views: FAIL aoa_top func fast Liberty against sign-off: min input desc_valid: 0.3687 against 0.4699 ns (-0.1012, margin 0.0354)

The view is pessimistic. Its input buffer (``input111``) now stands 60 um from the pin, so
1.3's cause, a 720 um pin wire, does not hold, and the cause has not been found.

Whole DRC deck
==============

The kit's whole DRC deck with the extra rules passed on the partition's 1.4 GDS (3,158 s on
a loaded machine). The top's run, with the partitions black-boxed on
the record run's partition report of the same GDS, found no marker in its back-end,
front-end and well decks. Its extra-rules deck, which runs on one core, had not ended after
more than two hours when this record was written, so the top's whole deck is open for
1.4.

Not run
=======

- The power breakdown by class and the shift-power estimate were not made again on the
  1.4 layouts.
- A random power-up Verilator run of the top's bench (the cycle-0 failure of 1.3) was not
  tried again.
