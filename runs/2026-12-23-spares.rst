=====================
Spare cells for 1.1
=====================

Release 1.0 had no spare cells, so a fix after tape-out would have needed new base layers.
Both levels now get clusters of spare cells at placement (commit 46f0853), and the own
checks, the equivalence script and a base-layer fingerprint know them. This record covers
the first build with them: ``make aoa_part-gds aoa_part-abstract aoa_top-gds`` at 8 threads
on a copy of the 1.0 build, from the sources of 17cd3b4 with the spare cells added, which
is the tree of 46f0853. The later tie-cell change of the placement (d8ac0b5) is not in it.

Design
======

A cluster holds 15 gates, two antenna diodes and two ``sg13g2_sdfrbp_1`` flops, with four
``sg13g2_tielo`` and one ``sg13g2_tiehi``: 24 cells, 332.0 um2. The clusters stand on a grid
over the box of the registers after global placement, with the fewest points that leave no
point of the box farther than 140 um from one. They are inserted before scan stitching and
legalized by the detailed placement. The gates, ties and diodes are kept from repair, and
the flops join the core chains. The specification's section "Spare cells" gives the
derivation and the reasons for each exception.

A first trial on the 1.0 placed layouts packed each cluster 24 um wide. The top's registers
in the 19.7 um gaps between its RAMs then lay up to 260 um from a cluster, because no
cluster fit there. Packed 19.2 um wide, a cluster fits the gaps and the worst register came
to 141 um. A farthest grid point of 150 um instead of 140 gave the partition 37 clusters
but left a register at 147.8 um, too near the check's limit.

The placement log of each level::

    spares: grid of 5 x 9 over 1080.5 x 1539.3 um from (12.2, 9.0), pitch 216.1 x 171.0 um, 137.8 um from its farthest point
    spares: 42 clusters of 24 cells (332.0 um2 each), 7 moved off their grid point, 3 dropped {(552, 95)} {(769, 95)} {(985, 95)}
    spares: 13945 um2, 1.95% of 714239 um2 of cells before them

    spares: grid of 24 x 3 over 4463.0 x 616.4 um from (27.6, 1630.8), pitch 186.0 x 205.5 um, 138.6 um from its farthest point
    spares: 62 clusters of 24 cells (332.0 um2 each), 4 moved off their grid point, 10 dropped {(307, 2144)} ...
    spares: 20586 um2, 1.47% of 1400650 um2 of cells before them

Counts, area and utilization
============================

The layout check (``make check-layout``) counts every kind at the expected multiple of the
cluster count: 42 and 62 full clusters, none incomplete, no spare cell moved off its
cluster, untied, open to repair or off the core clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Clusters, spare cells
     - 42, 1,008
     - 62, 1,488
   * - Spare area, share of the cells before them
     - 13,945 um2, 1.95%
     - 20,586 um2, 1.47%
   * - Placed utilization, with and without spares
     - 62.7%, 61.9%
     - 64.5%, 63.8% of the top's own area
   * - Final utilization, with and without spares
     - 64.3%, 63.5%
     - 67.0%, 66.4% of the top's own area
   * - Register to nearest full cluster, mean and worst
     - 72.6 um, 136.9 um
     - 74.3 um, 139.3 um
   * - Worst register
     - ``u_sample_in.odd_store[48][20]`` at (1092.7, 349.6)
     - ``u_join.peak[10]`` at (214.3, 1631.1)

The spare area is about twice the planned 1%. At 1% the grid would leave points about
185 um (partition) and 180 um (top) from a cluster, so the distance was kept. The
floorplan check (``make check-floorplan``) passes at both levels, 62.7% against the band of
62 +/- 3 and 64.5% against 64 +/- 3.

Timing and chains
=================

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition spares
     - Top 1.0
     - Top spares
   * - Placed WNS
     - +0.460
     - +0.393
     - +0.369
     - +0.451
   * - Routed setup, slow
     - +0.630
     - +0.693
     - -0.179
     - +0.565
   * - Routed hold, fast
     - +0.075
     - +0.039
     - +0.046
     - +0.045
   * - Final setup, slow
     - +0.655
     - +0.693
     - +0.145
     - +0.565
   * - Final hold, fast
     - +0.075
     - +0.039
     - +0.026
     - +0.053
   * - Hold buffers (um2)
     - 6,082
     - 5,142
     - 7,366
     - 7,120

Slack in ns, from each build's ``place_summary.txt``, ``routed_summary.txt`` and
``final_summary.txt``. The top was synthesized again, since its partition view changed,
so its netlist is not the one of 1.0. Router DRC was 0 at both levels, and the ECO
stage ended with no capacitance or slew miss. Flat timing (``make check-flat``) passes in
both modes at both corners (func slow +0.565 ns setup, func fast +0.039 ns hold).

The chains stay balanced: the partition's 6,837 flops in 11 chains of 621 and 622 (613 and
614 in 1.0), the top's core flops in 14 chains of 689 and 690, with the 84 and 124 spare
flops on core_clk chains. The scan shift simulation passes at the top (60 chains, 818
cycles) and, with its chain check bypassed, in the partition (11 chains, 750 cycles).

No spare pin is an unconstrained endpoint (``check_setup -unconstrained_endpoints`` on the
final layouts of both levels in both modes, and in the flat session of the flat timing
check). The only ones, ``apb_paddr[1:0]`` and ``apb_penable``, are the top's unread APB
inputs, as in 1.0.

Sign-off's structure, electrical and equivalence checks pass at both levels on the spare
build (``signoff run signoff/LEVEL.toml -D build=... --only electrical,structure,equiv``):
structure 7 of 7, electrical 19 of 19 and equiv 6 of 6 items at each level, with no new
``[[allow]]`` entry. The open outputs and diode pins are no nets, so they give these checks
nothing to judge.

Failing cluster
===============

The layout check was run on copies of the final partition with one cluster taken out
(``spare_2_4_*``, 24 cells) and with one cell taken out (``spare_1_1_xor2_1_1``)::

    ok:        spare clusters: 41 full, 0 incomplete  (984 cells, 13613 um2)
    VIOLATION: spare reach: 6753 registers, nearest full cluster 74.1 um on average, 175.1 um at worst (g_lane\[1\].u_lane.a_index\[9\]$_DFF_P_ at (584.9, 780.6); limit 150)
    layout check: 1 violations

    VIOLATION: spare clusters: 41 full, 1 incomplete spare_1_1 (1007 cells, 13931 um2)
    VIOLATION: spare reach: 6753 registers, nearest full cluster 75.2 um on average, 179.0 um at worst (u_sample_in.even_store\[11\]\[4\]$_DFF_P_ at (367.9, 258.9); limit 150)
    layout check: 2 violations

Both exit 1. Removing the cells needed their dont_touch flag cleared first (ODB-0372),
which shows that the flag survives to the final database.

Equivalence
===========

The partition's final netlist against its RTL (the ``equiv_check`` recipe of ``equiv-ci``)
passes without any setting, in 89 s. That proof lets registers differ, and with
``scan_en`` held at 0 nothing reads the spare flops. The top's routed netlist against its
synthesized one pairs registers one to one, and it stopped without a verdict on the 124
spare flops, which have no partner. The checker's own ways to let such registers off did
not fit this design; the tools notes (section "Equivalence") give the settings tried and
the checker's replies. The equivalence script now removes the unused spare cells from its
copy of the routed netlist before the paired proof (commit 73bc0f4), and the same proof
passes in 37 s with 1,488 spare cells removed. A copy in which one spare flop drives a
functional flop's ``D`` is refused, since that spare reaches logic. On the 1.0 top the
script removes no cell and the proof passes as before. ``make equiv-ci`` on the spare build
then passed all three proofs in 2 min 40 s: the partition's final netlist against its RTL,
the top's synthesized netlist against its RTL, and the top's routed netlist against the
synthesized one.

Fingerprint
===========

``make fingerprint FINGERPRINT_DIR=...`` twice on the spare build gave the same files
(about 6 minutes a run, 5 of them for the top)::

    c56f128692cb6349f351c4f4c32d4b2b9e499a41a63addb9d56e31ab0e22bc35  base layers of aoa_part.gds
    7a4f3f8b2b0964162193eaa8cd21f0727b63fc93515eadc51a79a871ac74f880  base layers of aoa_top.gds

A copy of the partition's GDS with its top level flattened one step (450,530 instances
into shapes) gave the same digest. A copy with one ``Activ`` polygon of
``RSC_IHPSG13_MX2IX1$1``, a cell placed once, moved by 10 nm changed the ``Activ`` line and
the digest (``0442f28d...``), and no other layer's line. The files under
``signoff/fingerprint/`` are not written yet; they are made and committed at the release.

Release 1.1
===========

The mix was trimmed after the ECO dry run (74cf613) to one flop, one inverter, NAND2, NOR2,
two AND2, OR2, XOR2, MUX2, AOI21, OAI21, one buf_2 and two diodes, with three low and one
high tie cell: 18 cells, 215.9 um2 a cluster. Inverter pairs in the scan enable tree are
followed by the chain check (c0ea8d8), and constants get local tie cells (d8ac0b5). The
figures below come from the whole ``make signoff`` run of a fresh clone of 6d6b6c6, the
release 1.1 layouts (placement logs, ``make check-layout``, ``make check-floorplan``)::

    spares: grid of 5 x 9 over 1080.5 x 1544.8 um from (12.2, 9.0), pitch 216.1 x 171.6 um, 138.0 um from its farthest point
    spares: 42 clusters of 18 cells (215.9 um2 each), 7 moved off their grid point, 3 dropped {(552, 95)} {(769, 95)} {(985, 95)}
    spares: 9068 um2, 1.26% of 721529 um2 of cells before them

    spares: grid of 25 x 4 over 4463.0 x 857.2 um from (27.6, 1390.0), pitch 178.5 x 214.3 um, 139.5 um from its farthest point
    spares: 65 clusters of 18 cells (215.9 um2 each), 7 moved off their grid point, 35 dropped ...
    spares: 14034 um2, 0.97% of 1447937 um2 of cells before them

    ok:        spare clusters: 42 full, 0 incomplete  (756 cells, 9068 um2)
    ok:        spare cells: 0 faults
    ok:        spare reach: 6753 registers, nearest full cluster 72.9 um on average, 141.0 um at worst (u_sample_in.odd_store\[19\]\[1\]$_DFF_P_ at (12.7, 349.6); limit 150)
    utilization: 64.4% (cells 764848 um2, macros 349693 um2, core 1729599 um2), 63.9% without the spare cells

    ok:        spare clusters: 65 full, 0 incomplete  (1170 cells, 14034 um2)
    ok:        spare cells: 0 faults
    ok:        spare reach: 9753 registers, nearest full cluster 73.4 um on average, 140.8 um at worst (u_join.stage_size_q\[46\]$_DFFE_PP_ at (30.0, 2031.8); limit 150)
    utilization: 90.4% (cells 1530831 um2, macros 7500027 um2, core 9990939 um2), 90.3% without the spare cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Clusters, spare cells
     - 42, 756
     - 65, 1,170
   * - Spare area, share of the cells before them
     - 9,068 um2, 1.26%
     - 14,034 um2, 0.97%
   * - Placed utilization (floorplan check), with and without spares
     - 62.7%, 62.2%
     - 65.9%, 65.4% of the top's own area
   * - Final utilization (layout check), with and without spares
     - 64.4%, 63.9%
     - 90.4%, 90.3% of the core with the partitions
   * - Register to nearest full cluster, mean and worst
     - 72.9 um, 141.0 um
     - 73.4 um, 140.8 um
   * - Final setup at slow, hold at fast (sign-off)
     - +0.652 ns, +0.051 ns
     - +0.612 ns, +0.055 ns

The scan shift simulation passes at both levels with the chain check on (``make
scan-shift``), the equivalence proofs of ``make equiv-ci`` pass with the unused spares
taken off the layout's copy, and sign-off's structure, electrical and equivalence checks
pass with no new ``[[allow]]`` entry. The fingerprints of these layouts are committed in
``signoff/fingerprint/``.

Open
====

- The partition's spares take 1.26% of its cells, over the planned 1%, since its grid is
  set by the 140 um distance; the top's take 0.97%.
- The layout tables (``make doc-tables``) give no spare figures; the integration notes'
  spare table and the specification's section "Spare cells" give them. The scan chain
  table counts the spare flops as chain members.
- The first build's open item, the placed partition's chain check stopping on an inverter
  pair in the scan enable tree, is closed by c0ea8d8.
