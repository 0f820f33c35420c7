=============================================================
2026-12-24: release 1.2, the ERRORS clear as a metal-only ECO
=============================================================

From release 1.2 a write to ERRORS clears ERRORS[15:0] when bit 0 of its data is 1 and
ERRORS[31:16] when bit 16 is 1 (the specification's "Error counters"). We made the change
on release 1.1's final top with its spare cells and the metal and via layers alone. The
partition is 1.1's and is not touched.

The layouts come from commit 4912d4e. The figures below are from the
``make signoff SIGNOFF_ARGS=--record`` run in a fresh clone of that commit (79 minutes
at 8 threads), which rebuilt 1.1, checked its fingerprint, ran the ECO and signed off the
partition, the 1.1 top and the 1.2 top, and from the release run of the 1.2 top at the
record commit 2b123f8. The ECO's steps and checks, the whole DRC deck and the hand-off
views were also run in the working build, on the same files (the 1.2 GDS has sha256
f3e2a681... in both builds).

Sources
=======

``eco/errors_clear/apply.sh`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to
``build/eco/errors_clear`` and applies three patches there. The project's own sources stay
those of 1.1, so make still rebuilds 1.1's layouts.

- ``rtl.patch``: ``late_clear`` and ``link_clear``, each the ERRORS write and its data bit,
  and a clear branch of its own for each count.
- ``model.patch``: ``errors_cycle`` in the reference model, with ``tests/test_errors.py``
  (14 cases, seen to fail on the 1.1 rule and on a clear bit of 17).
- ``bench.patch``: the run ``+test=errors_clear``, written from the specification and the
  interface, independently of the RTL patch.

The bench run drives the ports alone. 65,535 late descriptors saturate ERRORS[15:0]; link
errors come from holding antenna 0's samples for five chunks, so that the other
partitions send late sets. With both counts non-zero it writes bit 0 alone, bit 16 alone,
both and neither, and sweeps a late descriptor over 16 core cycles around writes of
0x00000001, 0x00010000 and 0xFFFEFFFE. Every write leaves at the same point of the
500 ns pattern of the two clocks, so the sweep finds the write's own core cycle (offset 8,
where a cleared count first reads 1) and checks the count that is not cleared there and
on both sides. A write of 0x00000001 then clears the saturated count.

.. list-table:: The new run
   :header-rows: 1

   * - Sources
     - Result
   * - patched RTL, all 12 runs (simulator)
     - pass
   * - 1.1 RTL with the new run
     - fail, 20 mismatches, first ``written 00000001 at saturation: ERRORS reads 00000000,
       expected 00010000``
   * - a scratch copy of the patched RTL that loses an event on the count that is not
       cleared
     - fail at offset 8
   * - a scratch copy without saturation
     - fail, ``three late descriptors after saturation: reads 00010002``

Two points are not exact from the ports. A design where the clear wins over an event of
the same count in that cycle looks like a write one cycle later, so "the clear acts first"
rests on the RTL check. No port places a link error on a chosen cycle, so ERRORS[31:16]
counting through a bit-0 write in its own cycle, and its saturation, are not checked.
The run takes 477,312 core cycles, 96% of them to saturate the count: the top bench now
takes 70 s of CPU in the record run (91 s in the release run, beside other runs) against
the 40 s that sign-off asks for.

The cone that changed
=====================

The edit (``eco/errors_clear/edit.tcl``) finds the clear on the layout's own netlist: the
one net that reaches all 32 ERRORS registers and nothing else, nearest its source. On the
1.1 top that is ``u_apb_regs._0113_``, driven by the NAND2 ``u_apb_regs._1057_`` and
active low, with 27 load pins on it, on its inverter ``_1059_`` and four buffers
(``build/eco/errors_clear/aoa_top/cone.txt``). Per count, a NAND2 of the clear and the count's
write bit gives its active-low clear and an AND2 its active-high one. The buffer
``rebuffer11693`` that led the link count's active-high loads now takes the link AND2.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Net
     - Loads
   * - ``spare_19_2_and2_1_2``
     - sg13g2_and2_1
     - (3509.76, 1920.24) FS
     - ``u_apb_regs.late_clear``
     - 2
   * - ``spare_20_2_buf_2_1``
     - sg13g2_buf_2
     - (3676.80, 1927.80) FS
     - ``u_apb_regs.late_clear_1``
     - 8
   * - ``spare_19_2_nand2_1_1``
     - sg13g2_nand2_1
     - (3503.52, 1924.02) N
     - ``u_apb_regs.late_clear_n``
     - 5
   * - ``spare_19_3_and2_1_2``
     - sg13g2_and2_1
     - (3546.72, 2135.70) N
     - ``u_apb_regs.link_clear``
     - 1
   * - ``spare_19_3_nand2_1_1``
     - sg13g2_nand2_1
     - (3540.96, 2143.26) N
     - ``u_apb_regs.link_clear_n``
     - 1

The edit makes 31 pin connections and keeps every cell where it was. 845 spare cells
were free before it.

Routing
=======

The router moves the wires next to any net it reroutes, clock trunks included. So the
16 nets that lost or gained a pin lose their wires, and ``eco/errors_clear/route.tcl``
reads the edited DEF in a session of its own, makes each of the other 103,332 signal nets
special with its 1,729,215 shapes as special wires, routes the 16, and writes their
wiring. ``splice.py`` puts those 16 entries into the edited DEF. It fails unless every
other line of the DEF equals the 1.1 top's final DEF, and it was seen to fail on a copy
with one Metal3 segment of ``apb_prdata[30]`` moved to Metal4.

.. list-table:: Nets rerouted
   :header-rows: 1

   * - Net
     - Why
   * - ``u_apb_regs.late_clear``, ``late_clear_1``, ``late_clear_n``, ``link_clear``,
       ``link_clear_n``
     - new
   * - ``u_apb_regs._0113_``, ``u_apb_regs._0115_``, ``net11693``, ``net17822``
     - the old clear tree, which lost loads
   * - ``u_apb_regs.access_wdata[0]``, ``u_apb_regs.access_wdata[16]``
     - gained a spare input
   * - ``spare_19_2_low_2``, ``spare_19_2_low_3``, ``spare_19_3_low_2``,
       ``spare_19_3_low_3``, ``spare_20_2_low_3``
     - tie nets that lost a spare input

In the first routing the clock arrivals moved by up to 2.9 ps at slow, because new wires
ran beside clock wires (``clknet_leaf_411_core_clk`` gained 1.8 fF). Each clock wire now
gets a blockage on its own layer 1.0 um wider on each side, except around the cells of the
touched nets, whose pins must stay open. The router counts each held wire inside such a
blockage as a violation (191,425); ``route_drc.rpt`` leaves out exactly those and keeps 0.
``check_antennas`` finds no violation on the routed nets, so no layer change or spare
diode was needed.

The layers whose drawn area differs from 1.1's top, partitions merged in
(``make eco-layers``, ``scripts/layer_changes.py``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tiles of 200 um changed
   * - Metal2, Via2, Metal3, Via3, Metal4
     - 4 each
   * - Via1
     - 3
   * - Via4, Metal5
     - 2 each
   * - Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2, every base layer
     - none

Timing
======

.. list-table:: ERRORS registers' inputs and the whole top (slow setup, fast hold)
   :header-rows: 1

   * - Paths
     - 1.1
     - 1.2
   * - APB access bound (``set_max_delay``) into ERRORS
     - +9.37 ns
     - +8.93 ns
   * - core clock into ERRORS, setup
     - +3.03 ns
     - +3.03 ns
   * - core clock into ERRORS, hold
     - +0.26 ns
     - +0.26 ns
   * - through the spares' outputs, hold at fast and slow
     -
     - +0.97 ns, +2.62 ns
   * - whole top, flow's timer
     - +0.611 ns, +0.048 ns
     - +0.611 ns, +0.048 ns
   * - whole top, sign-off
     - +0.612 ns, +0.055 ns
     - +0.612 ns, +0.055 ns

The clock tree (``make check-clock-equal``, ``checks/clock_equal.tcl``): all 1,717 clock
nets have the same pins and wires (13,258 pins and 73,442 shapes compared), and each
clock pin's arrival, each layout with its own extraction and one session a corner, moves
by at most +0.709 ps at slow and +0.249 ps at fast (core_clk, 9,631 pins; apb_pclk 0.111
and 0.040 ps; tbase_clk 0.060 and 0.031 ps), under the 1 ps limit. The check was seen to
fail on a copy with one clock segment lengthened and on one with 10 fF more on a clock
leaf (+15.1 ps).

Frozen check and sign-off
=========================

``signoff/aoa_top_eco.toml`` includes the locked limits of ``aoa_top`` and reads the
patched sources and the ECO's files. Its ``[frozen]`` table starts from the 1.1 top of
the same build, which ``make`` first holds to the committed fingerprint (both levels'
cells and base-layer digests equal).

.. list-table:: Frozen check of the 1.2 top (record run)
   :header-rows: 1

   * - Item or figure
     - Result
   * - ports, pins, pin order, outline
     - 0 changes each
   * - clock tree (cells, places, sinks)
     - 0 changes
   * - placement, base layers
     - 0 changes each
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - cells added, removed, moved, resized (goals, at most 0)
     - 0, 0, 0, 0
   * - nets rerouted (goal, at most 16)
     - 16

.. list-table:: Sign-off, both modes (record run, then the release run of the 1.2 top)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (slow), hold
     - Notes
   * - ``aoa_part``
     - SIGNOFF PASS
     - +0.652 ns, +0.051 ns
     - unchanged from 1.1
   * - ``aoa_top`` (1.1)
     - SIGNOFF PASS
     - +0.612 ns, +0.055 ns
     - the base of the ECO
   * - ``aoa_top_eco`` (1.2)
     - SIGNOFF PASS
     - +0.612 ns, +0.055 ns
     - 87,337 synthesized cells of the patched RTL; equiv 9,753 of 9,753 registers; rtl
       8,171 of 9,765 registers proved, the rest on random cycles; mutants 27 of 30 and
       19 of 20; coverage 99.30% of lines, 98.31% of branches; gatesim 24 of 24 (1,127 s);
       power 299.3 mW; wire length 6,026,800 um (1.1: 6,025,300)
   * - ``aoa_top_eco --release``
     - SIGNOFF PASS, 31 checks passed, lock, rebuilt and faults not applicable
     -
     - at 2b123f8, the record commit, in the same clone: mutants 27 of 30 and 19 of 20,
       DRC 590 rules with no marker, LVS 12 of 12

Own checks of the 1.2 top
=========================

.. list-table:: Own checks of the 1.2 top (record run, ``make signoff``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``eco-checks``), on the ECO's final netlist
     - pass, 60 chains, 813 cycles
   * - four-state reset run, patched RTL and the ECO netlist
     - pass, 24 controls known for 2,000 core cycles in each
   * - flat timing, both modes, slow and fast
     - setup +0.611 ns, hold +0.051 ns (fast), as 1.1
   * - layout check
     - pass: router DRC 0, offsets worst error 0.142 ns, skew 0.443 ns, spare reach
       140.8 um on the clusters as placed
   * - ``check-clock-equal``
     - pass, worst +0.709 ps (slow) and +0.249 ps (fast)
   * - ``eco-equiv``
     - pass: patched synthesis equals the patched RTL, the ECO netlist equals the patched
       synthesis register by register, and the unedited 1.1 netlist differs from it
       (exit 1, as it must)
   * - ``eco-model``
     - 14 of 14
   * - ``eco-layers``
     - Via1 to Metal5 changed, no base layer

The kit's whole DRC deck with its extra rules (``signoff/aoa_top_eco_drc.toml --only
drc``) passed on the 1.2 GDS in 4,808 s: 862 KLayout rules with no marker, no shape of
the database missing from the GDS and no cell differing. It ran from the working build
at 4912d4e, whose 1.2 GDS is the same file as the record run's. The partition is a black
box that passed in its own report, and density is not run, as in 1.1.

The stricter copy of the kit's antenna deck (no credit for a diode that only a higher
metal joins, made at run time outside the repository as for 1.1) ran once in KLayout on
the 1.2 GDS, partitions merged in (49 minutes). Its report holds the deck's 31 rule
categories and no marker. The run that shows it failing without diodes is 1.1's
(runs/2026-12-23-drc.rst) and was not repeated.

Hand-off views
==============

``make errors-clear-views`` wrote the 1.2 top's views from the ECO's database in the
working build (commit c372672, the layouts of 4912d4e): GDS, LEF, Liberty per corner,
netlists with and without supplies, SPEF per corner and the SDC of each mode and corner.
All 12 read-backs passed (LEF and Liberty at three corners, the netlist with SPEF and SDC
in both modes at three corners, the supply pins, the GDS). The partition's views are
1.1's, copied beside them and checked against their manifest.

Not run
=======

- ``make views-ports`` on the 1.2 views. The ports, pins and clock tree are 1.1's, and
  the 1.1 views passed it.
- The bench's link-error cases that the ports cannot place (above).

What is open
============

- The top bench is further over its 40 s (70 to 91 s) with the saturation run.
- The spare reach to clusters with no cell taken is 224.1 um against the 150 um of a
  full cluster; three clusters lost cells. The layout check judges the reach on the
  clusters as placed (140.8 um) and prints the other figure, since only a new base
  layout can restore it.
- The two bench points above that the ports cannot make exact.
