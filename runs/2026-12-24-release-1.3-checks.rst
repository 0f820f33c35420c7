==================================================
2026-12-24: release 1.3, the checks left open
==================================================

Three items of release 1.3 were open after its record run: the kit's whole DRC deck on
the top's GDS, the top view's miss on ``desc_valid`` in ``make views-ports``, and the
reasons of the top's surviving mutants. We ran them again on a fresh build and traced the
second and third.

The build
=========

``.ci/run`` ran in a fresh clone of 17b1a31 with an empty HOME and 8 threads. It passed
in 40 minutes: the model's tests, the bench, coverage and mutants at both levels, the flow
to the routed GDS of both levels, the early sign-off runs, the floorplan and layout
checks, the equivalence proofs and the four-state reset simulation. The top's mutants are
open at 76.7%, as signoff/pending lists them.

``make fingerprint`` on that build gave the committed 1.3 fingerprints exactly, at both
levels (every placed cell, and the base-layer digests ``7533823e...`` for the partition
and ``566ed19e...`` for the top). The layouts are therefore those of a4a96c0, which the
record run judged. Every run below used this build.

``signoff run signoff/LEVEL.toml --only timing`` gave the record's figures again at both
levels, 8 checks passed each: setup +0.053 ns and hold +0.034 ns in the partition, +0.498
ns and +0.077 ns at the top. ``make views-ports`` below compared the views against these
runs.

The top's whole DRC deck
========================

The top's deck reads the partition as a macro of the project's own. Sign-off takes such a
macro as a black box only where it finds the partition's own run with drc and lvs passed
on the same GDS, at ``$reports/aoa_part/report.json``. We first ran
``signoff run signoff/aoa_part.toml --only drc,lvs`` (both passed, 7 minutes), so that
this report stood beside the build, and then
``signoff run signoff/aoa_top_drc.toml --only drc`` with the extra rules. Only the views
and timing runs below shared the machine with it.

The GDS that this run checked holds 63 cells, with no partition and no SRAM in it. At the
one reading taken, 15 minutes in, its largest klayout process held 3.4 GB and the machine
13 GB in all. The earlier run had named the build folder alone (``-D build=``). Its
folder is gone, so whether it found a partition report is not known. Its markers lay
inside the partitions' SRAM copies, which it could only have read with the partitions
taken flat, and that also explains its memory.

It passed in 4,712 s, with 862 KLayout rules and no marker::

    PASS  drc          3 of 3 items passed, 4712 s
            note: black boxes, not checked inside: aoa_part (passed in build/signoff/aoa_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The back-end deck had no off-grid marker this time. The partition's inside was checked by
``signoff run signoff/aoa_part_drc.toml --only drc`` on the same GDS, which also passed
with the extra rules and no marker (1,021 s). Density is not checked, because the block
carries no fill (doc/integration.rst, "Metal density and fill").

desc_valid in the top's view
============================

``make views`` passed and ``make views-ports`` failed again exactly as in the record, on
``desc_valid`` alone::

    views: FAIL aoa_top func slow Liberty against sign-off: max input desc_valid: 1.6534 against 1.8043 ns (-0.1509, margin 0.0535)
    views: FAIL aoa_top func slow Liberty against sign-off: min input desc_valid: 1.0726 against 1.2307 ns (-0.1581, margin 0.0535)
    views: FAIL aoa_top func typ Liberty against sign-off: min input desc_valid: 0.6308 against 0.7100 ns (-0.0793, margin 0.0516)

The partition's views passed at every corner. Over all 943 of the top's port checks at
slow, the view lies within 0.024 ns of sign-off except on ``desc_valid``. The netlist
with the hand-off SDC gives sign-off's slacks on it (1.8043 and 1.2307 ns), so the miss
lies in the Liberty model.

The cause is the pin wire. Global placement moved the port's input buffer, ``input111``
(``sg13g2_buf_1``), to 708 um from the pin on the west edge, so the pin carries 720 um of
wire, and the view gives the pin 0.114 pF. ``desc_data[0]`` has its buffer 19 um from its
pin and 6.6 fF. The view's read-back with a timing report on the port shows the
difference:

- The driving cell charges the lumped 0.114 pF in 0.149 ns (rise, slow) with a 0.197 ns
  slew at the pin. Sign-off's extraction shields most of it behind the wire's resistance.
  With an ideal ramp at the pin the model's own setup slack would be 1.811 ns, against
  sign-off's 1.804 ns.
- The model's arcs start from a ramp at the pin. Driven that way, the worst falling path
  reaches ``u_descriptor.state[0]`` with 0.973 ns of hold, at least 0.26 ns sooner than
  sign-off's path behind the driving cell and the wire. The tables recover only part of
  that.

The clock gate that ``desc_valid`` enables is not the cause. The worst paths of both sides
end at the intake's state registers, and a model written with the two gates' checks
disabled had the same tables.

The same placement leaves 50 of the top's signal ports and 22 of the partition's with over
100 um of wire from the pin to the first cell. Among the top's inputs, all those beyond
500 um besides ``desc_valid`` are scan inputs (30), whose views stay within 0.024 ns.
Placing each port buffer beside its pin after global placement is the fix for the next
layout. It changes the layout, so it was not made in release 1.3.

The top's surviving mutants
===========================

The nine survivors of the top's mutation check were each built into the bench with a
logger on the result and APB ports, and compared with the unmutated RTL. Survivors 10, 21,
23, 28, 30, 90 and 92 ran the workload and exhaust runs, and 18 and 20 the reset and
time-base runs. Only survivor 10 changed a port: one result's time, 2 ticks off, inside the
bench's 3-tick tolerance. A build of the unmutated RTL with internal probes gave the
depths and waits below, from four runs (workload, exhaust, manifold and low_bits) and not
from all of them. These runs were made by hand outside the flow.

- 18, 23, 30 and 90 change no port. 18 lets the core side of the register handshake leave
  reset a cycle early. 23 forces a squarer bit that is always 0, which raises every score
  of its slot by 4. 30 inverts a lane sum's top bit, which cancels over a chunk's 8
  additions. 90 loads the time fraction a cycle later from registers that still hold it.
- 10, 20, 21, 28 and 92 can change a port, but the bench neither checks nor provokes it.
  20 acts only on captures 512 us after a time-base reset, and every capture of the bench
  ends by 414 us. 21 keeps partition 3's odd sample-store entry 6 from loading (its gate
  is stuck closed), which loses half of channel 13's samples on antenna 3 and moved no
  result. 28 matters only with fewer than three words free in a snapshot FIFO, which held
  at most 3. 92 matters only after a 63-cycle wait, where the longest seen was 7.

signoff/pending carries these reasons. The record's pending row had called survivor 21 a
relay station's gate stuck open. It is partition 3's sample-store gate, stuck closed.

Not checked or open
===================

- The top's mutants stay at 76.7% against 85% with the bench held.
- ``make views-ports`` still fails on ``desc_valid``, with the cause above.
