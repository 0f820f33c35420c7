=======================================================
2026-12-23: spare-cell dry run of the ERRORS clear rule
=======================================================

From the next release a write to ERRORS (0x00C) clears the late-descriptor count
(ERRORS[15:0]) only when bit 0 of the write data is 1, and the link-error count
(ERRORS[31:16]) only when bit 16 is 1. We made this change on the 1.1 candidate top with
spare cells alone, so that the spare mix is sized by a real edit before it is frozen
(design review DR-17).

The candidate is the spare build of the flow of 46f0853 (62 clusters at the top), taken
as a copy of its final layout (``final.odb`` sha256 80cf5f3b..., ``final.v`` a8b481c9...).
Every figure below comes from one run in an export of commit 382b142::

    make -f Makefile -f eco/eco.mk spare-dry-run BUILD=<folder> SPARE_LAYOUT=<copy>/aoa_top THREADS=4

The Makefile does not include ``eco/eco.mk`` yet. The run failed at its last step, the
proof of the edited layout, for the reason given under Equivalence.

The change
==========

``eco/errors_clear/rtl.patch`` adds ``late_clear`` and ``link_clear``, each
``errors_clear`` and the half's write bit, and gives each count its own clear branch.
``eco/errors_clear/apply.sh`` applies it to a copy of ``rtl/``, which stays unchanged.

.. list-table:: A write to ERRORS
   :header-rows: 1

   * - Write data bits 16, 0
     - ERRORS[15:0]
     - ERRORS[31:16]
   * - 0, 0
     - counts on
     - counts on
   * - 0, 1
     - cleared
     - counts on
   * - 1, 0
     - counts on
     - cleared
   * - 1, 1
     - cleared
     - cleared

A count cleared in the cycle of one of its own events restarts at 1, as before.

The cone that changes
=====================

The patched and the unpatched top were synthesized in the same run with the candidate's
partition view. The unpatched netlist equals the candidate's own synthesized netlist byte
for byte. The patched one has 87,426 cells against 87,538, and the cell counts of 48 of its
65 units differ, since synthesis optimizes across units. A diff of the two netlists is
therefore no guide to the edit, and the dry run works out the change on the layout's own
netlist. ``eco/errors_clear/clear_cone.py`` gives the clear cone of each netlist
(``cones.txt``): the net where ``access_write`` first feeds the ERRORS registers alone,
its polarity with ``access_write`` at 0, the buffer tree below it and the load pins.

.. list-table:: Clear cone
   :header-rows: 1

   * - Netlist
     - Root
     - Tree
     - Load pins, late high / low, link high / low
   * - unpatched, synthesized
     - ``_0344_``, NAND2 ``_1283_``, active low
     - 1 inv_1, 3 buf_2
     - 10 / 4, 5 / 8
   * - patched, synthesized
     - ``_0330_``, NOR2B ``_1255_``, active high
     - 2 NAND2 with the write bits, 2 inv_1, 2 buf_1
     - 12 / 5, 11 / 6
   * - candidate layout
     - ``_0344_``, NAND2 ``_1283_``, active low
     - 1 inv_1, 5 buf_1 (repair's rebuffer and fanout cells)
     - 10 / 4, 5 / 8

No gate below the clear reaches both halves of ERRORS, so each load pin belongs to one
half and sees the clear in one polarity. In the layout the clear's 27 load pins sit
behind the inverter ``_1284_`` and five buffers, none over the fanout limit of 8.

The edit
========

``eco/errors_clear/dry_run.tcl`` runs in the router on a copy of the candidate. It finds
the clear as the one net that reaches every ERRORS register and nothing else, and checks
that it idles at 1 with ``access_write`` held at 0. The active-high clear ``_0345_`` at
the output of ``_1284_`` stays and feeds four spares: per half a NAND2 of the clear and
the write bit gives the active-low clear, and an AND2 the active-high one. A buffer of the
old tree follows the half that holds its loads, so three buffers move with their whole
subtree by their input pin alone.

.. list-table:: Spares used (distances are Manhattan, cell centre to cell centre)
   :header-rows: 1

   * - Spare
     - Kind
     - Cluster
     - New net
     - Pins moved
     - Loads, max / mean um
     - Inputs, max um
   * - spare_18_2_and2_1_1
     - sg13g2_and2_1
     - spare_18_2
     - u_apb_regs.late_clear
     - ``_1322_``.B, ``_1316_``.A, rebuffer9188.A (8 late loads below)
     - 165.8 / 159.1
     - 145.0
   * - spare_18_2_nand2_1_2
     - sg13g2_nand2_1
     - spare_18_2
     - u_apb_regs.late_clear_n
     - ``_1312_``.B1, ``_1317_``.B1, ``_1344_``.A2, ``_1592_``.B1
     - 195.5 / 177.1
     - 161.5
   * - spare_19_2_and2_1_2
     - sg13g2_and2_1
     - spare_19_2
     - u_apb_regs.link_clear
     - rebuffer12415.A (5 link loads below)
     - 106.3 / 106.3
     - 115.1
   * - spare_19_2_nand2_1_1
     - sg13g2_nand2_1
     - spare_19_2
     - u_apb_regs.link_clear_n
     - rebuffer8962.A (8 link loads below, through fanout29591)
     - 104.9 / 104.9
     - 128.3

The spares' inputs leave their tie nets (``spare_18_2_low_2``, ``_low_3``, ``_low_4``,
``spare_19_2_low_2``, ``_low_3``) for ``_0345_`` and ``access_wdata[0]`` or
``access_wdata[16]``. In all, 21 pin connections change (``edit.txt``). Afterwards
``_0344_`` drives only ``_1284_``, and ``_0345_`` only the four spares. No cell is added,
and the location, orientation and status of every instance are the same before and after
the edit and after routing. The spare cells and tie nets keep their protection from
repair.

The spares are chosen by the least sum of distances to their loads and inputs. The late
half's gates therefore sit in spare_18_2, beside the ``access_wdata`` registers and about
170 um from the late loads; spare_19_2, the nearest cluster to the ERRORS registers
(118 um from their centre), took the link half.

Routing and timing
==================

The 13 touched nets lost their wires and were routed again in the same session
(incremental global route, detailed route in 3 s). The router reported 0 violations and
the antenna check 0. Against the candidate's DEF exactly these 13 nets differ, so no
other wire moved.

.. list-table:: Timing on extracted wires, slow corner setup and fast corner hold, ns
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - core clock into the ERRORS registers, setup
     - +2.34
     - +2.32
   * - core clock through the new nets, setup (link_errors[14] via spare_19_2_nand2_1_1)
     - no such path
     - +3.46
   * - APB access crossing into ERRORS (14.0 ns bound), setup
     - +9.32
     - +8.96
   * - core clock into the ERRORS registers, hold
     - +0.26
     - +0.26
   * - core clock through the new nets, hold
     - no such path
     - +0.65

Placement estimates before routing gave +3.27 ns of setup and +0.68 ns of hold through the
new nets. The worst ERRORS path, into late_errors[6], does not pass the new gates.

The session times the candidate with the constraints of the export, which are newer than
the candidate: they add the 0.75 ns data slew limit and the crossing bounds of e675b11.
Under them the whole design reads -1.843 ns of setup at desc_chunk[17], -1.073 ns of
hold on scan data inputs in the functional mode and 6,869 slew misses, identical before
and after the edit. The candidate's own report, with the constraints it was built with,
gives +0.565 ns and +0.053 ns.

Equivalence
===========

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - patched netlist against patched RTL
     - exit 0
   * - candidate against its own synthesized netlist (1,488 unused spare cells taken off)
     - exit 0
   * - candidate, unedited, against the patched netlist (must differ)
     - exit 1, 32 points differ: the data input of every ERRORS register
   * - edited layout against the patched netlist (the make target)
     - refused, exit 4
   * - edited layout against the patched RTL, by hand, 2,400 s budget
     - exit 2, 10,552 points open
   * - edited layout against the patched netlist with the 124 spare flops added, by hand
     - exit 0

The equivalence script now takes unused spare cells off its copy of a layout before the
register-by-register proof, and it refuses a layout in which a spare cell drives logic::

    spare cell spare_18_2_and2_1_1 drives \u_apb_regs.late_clear, which reaches logic

Every ECO on spares is refused in this way. The script's own comment says that such a
spare stays and is compared, while its code and the tools notes refuse it. Keeping a used
spare in the copy and comparing it would let this target pass unchanged. The script was
not changed here.

The last row was run with ``tools/equiv.sh`` of 21e80dc, before the script took off spare
cells, and a golden made by ``eco/spare_golden.py`` of 229607c: the patched netlist with
the candidate's 124 spare flops added as inserted (data low, reset high, core clock, scan
enable). The same run found the unedited candidate different at the 32 ERRORS data inputs
(exit 1), and a copy of the edited layout with the late half's two spares fed bit 16
different at the 16 late-count inputs alone (exit 1).

The spare mix
=============

The change fits the nearest clusters. It takes two NAND2 and two AND2 and no buffer,
since no new net has more than four loads. Each of the four nearest clusters (spare_19_2,
spare_19_1, spare_18_2, spare_20_2, from 118 to 257 um from the ERRORS registers' centre)
holds 2 NAND2 and 2 AND2, so one cluster alone could carry the whole edit, and an
inverter after each NAND2 (2 per cluster) could stand in for an AND2. The table in
``flow/lib/spares.tcl`` needs no change for this edit, and as far as this dry run goes
the mix can be frozen.

On the 1.1 top
==============

The mix above was then cut to one NAND2, two AND2 and one buf_2 a cluster (74cf613), to
bring the spares near 1% of the cell area, and the dry run was run again on the final top
of release 1.1, the layout of ``make signoff`` in a fresh clone of b4a7b7f, with the
script fixes of 5a883b4 (any spare buffer may split a net) and 9924a04
(constraints read with the tree taken as built) and the equivalence script of 77a478c,
which keeps used spares::

    make spare-dry-run BUILD=<folder> SPARE_LAYOUT=<release build>/aoa_top THREADS=4

In this layout the clear tree differs from the candidate's. Its root is NAND2
``u_apb_regs._1057_`` (net ``_0113_``, active low) with 27 loads behind one inverter and
four buffers, and one half's active-high branch has 10 loads, so that half needs a buffer.
The edit takes five spare cells from three clusters and changes 31 pin connections:

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 24 8 16

   * - Spare
     - Kind
     - Cluster
     - Drives
     - Loads
     - Farthest load
   * - spare_19_2_and2_1_2
     - AND2
     - spare_19_2
     - ``late_clear``
     - 2
     - 143.6 um
   * - spare_20_2_buf_2_1
     - buf_2
     - spare_20_2
     - ``late_clear_1``
     - 8
     - 167.5 um
   * - spare_19_2_nand2_1_1
     - NAND2
     - spare_19_2
     - ``late_clear_n``
     - 5
     - 208.0 um
   * - spare_19_3_and2_1_2
     - AND2
     - spare_19_3
     - ``link_clear``
     - 1
     - 209.5 um
   * - spare_19_3_nand2_1_1
     - NAND2
     - spare_19_3
     - ``link_clear_n``
     - 1
     - 175.7 um

The link half moves two existing buffers (``rebuffer11693``, ``fanout17822``) with their
subtrees onto the new nets. The touched nets were routed again in the session with no
router DRC violation, no cell added or moved.

.. list-table:: Timing on the extracted wires, worst slack of the 32 ERRORS registers, ns
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Before
     - After
   * - APB access crossing into ERRORS (max delay 14.0 ns), slow
     - +9.37
     - +8.97
   * - Core clock into ERRORS, setup, slow
     - +3.03
     - +3.08
   * - Core clock into ERRORS, hold, fast
     - +0.26
     - +0.95
   * - Whole top, setup slow / hold fast
     - +0.611 / +0.048
     - +0.612 / +0.048

Equivalence in the same run: the patched netlist against the patched RTL, exit 0; the
unedited top against the patched netlist, exit 1 (a difference at the ERRORS inputs, as
it must); the edited top against the patched netlist, register by register, exit 0, with
1,165 unused spare cells taken off the copy and the 5 used ones compared.

The dry run fits the 1.1 mix. It uses two of a cluster's kinds more than once across
clusters (NAND2 and AND2 from spare_19_2 and spare_19_3), and one buffer. The mix of
``flow/lib/spares.tcl`` is frozen as it is in release 1.1.

On the release's final top
--------------------------

The top's ECO stage was changed once more before the release (6d6b6c6, repair to 0.72 ns of
slew), so ``make spare-dry-run THREADS=4`` ran again on the final top of a fresh clone of
6d6b6c6. It found the same clear tree and made the same edit (the five spares above, 31
pin connections), with no router violation. The ERRORS paths gave the same slacks
(+8.97 ns worst on the APB access bound after the edit), the whole top +0.611 / +0.048 ns
before and +0.612 / +0.048 ns after, and the proofs the same exits (patched netlist
against patched RTL 0, unedited top 1, edited top 0)::

    dry run: 5 spare cells, 31 pin connections
    design setup slow +0.611 ns, hold fast +0.048 ns, 0 slew and 0 capacitance misses
    design setup slow +0.612 ns, hold fast +0.048 ns, 0 slew and 0 capacitance misses

Not run or not met
==================

- No sign-off of the edited layout: shift mode, the typical corner, the clock arrivals
  against 1.1 (DR-15) and the base-layer fingerprint (DR-16) were not checked, and no
  GDS was written. These belong to the metal-only ECO of release 1.2.
- The patched RTL was not simulated, and the bench has no test of the new rule yet
  (DR-17's cases are for 1.2).
- The farthest load of the edit lies 209.5 um from its spare, beyond the 150 um that the
  grid keeps between a register and its nearest cluster, since the clear's loads spread
  over more than one cluster's reach.
