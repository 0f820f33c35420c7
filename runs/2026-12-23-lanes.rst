==============================
aoa_part at LANES = 1, 2 and 4
==============================

The released partition has three lanes (``LANES`` = 3 in ``aoa_pkg``), and only that
value had been built and simulated. We synthesized the partition at LANES = 1, 2 and 4 and
simulated it at LANES = 1 and 4 with every slot of every lane in use. The RTL is that of
commit 68f2235 (no partition file has changed since), and the scripts are those of commit
f3a1413. The package in the checkout stays at 3.

``make lanes BUILD=<folder> THREADS=4`` runs the sweep (it needs the Makefile line
``include tests/lanes/lanes.mk``; until that is in, ``make -f Makefile -f
tests/lanes/lanes.mk lanes`` does the same). For each value it writes a copy of the
package with that LANES line alone changed into ``<folder>/lanes/lanesN/`` and puts the
copy in place of the package in the partition's file list. Synthesis is the flow's own
(``$(SYNTH_RUN)`` with the partition's constraints, the slow libraries and
``SYNTH_EFFORT`` = medium), and the simulation runs in ``$(SIM_RUN)``. The whole sweep
takes about 30 s of wall time.

Results
=======

LANES = 3 is the released build's synthesis. The sweep run at LANES = 3 on a copy of the
package gives the same cells, registers, area and slack to the last digit, so the copy
changes nothing but the LANES line.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 22 14 12 18

   * - LANES
     - Cells
     - Area, um2 (with the three SRAMs)
     - Slow-corner estimate
     - Simulation
     - Packets
     - Cycles
   * - 1
     - 16,911
     - 687,844
     - met, +0.09 ns
     - pass
     - 40
     - 146,389 (last word at 140,430)
   * - 2
     - 25,791
     - 816,300
     - met, +0.10 ns
     - pass (extra run)
     - 80
     - 146,389 (140,435)
   * - 3 (released)
     - 35,486
     - 949,240
     - met, +0.08 ns
     - pass (extra run)
     - 120
     - 146,389 (140,440)
   * - 4
     - 46,198
     - 1,089,492
     - missed by 1.11 ns
     - pass
     - 160
     - 146,389 (140,449)

Cycles are counted from the release of reset to the end of the run, and the bracket gives
the cycle of the last snapshot word. The slow-corner estimate is the synthesis result
note, which times the layout's wires, clock tree and port buffers at the slow corner.
``synth_estimate.txt`` lists the paths behind it. ``synth_results.txt`` times the netlist
with ideal clocks and wires by fan-out alone, before any repair, and is negative at every
value, as it is in the released build.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 16 14 16 16

   * - LANES
     - Registers
     - Standard-cell area, um2
     - Ideal-clock worst slack / TNS, ns
     - Lane with its rotator, cells
     - ``part_tracker``, cells
     - Latest path named by the estimate
   * - 1
     - 4,575
     - 338,150
     - -0.840 / -26.8
     - 8,610
     - 1,571
     - tracker frame counter to the FIFO's read pointer
   * - 2
     - 5,664
     - 466,607
     - -0.889 / -42.5
     - 8,439 (mean)
     - 2,270
     - a lane's accumulator
   * - 3
     - 6,753
     - 599,547
     - -0.921 / -48.4
     - 8,464 (mean)
     - 3,016
     - the finish unit's magnitude
   * - 4
     - 7,842
     - 739,798
     - -2.162 / -304.0
     - 8,959 (each)
     - 3,286
     - a lane's ``bin_count`` to ``a_index``

Registers grow by exactly 1,089 a lane. The sample intake stays at 2,809 to 2,823 cells
and the finish unit at 2,953 to 3,300, while the tracker's slot bits grow with SLOTS.

LANES = 4 misses the clock
==========================

At LANES = 4 synthesis builds the lane once for all four places instead of each in its
context, as it does for repeated modules in large designs. Each lane then takes about 500
cells more (8,959 against 8,464 at LANES = 3), the whole design is timed again with the
estimate's wires, and the lane's phase path misses the 7.8125 ns clock by 1.11 ns. The
path runs from ``bin_count`` through the 19-bit bin phase sum and the shift by SF to the
table index register ``a_index``. At LANES = 3 the same endpoint has -0.92 ns with ideal
clocks and is met after repair, while at LANES = 4 it has -2.16 ns.

A rerun at ``SYNTH_EFFORT=high`` still misses by 0.83 ns (44,632 cells, 1,074,992 um2).
LANES = 4 would therefore need that path shortened, or the lanes built in context, before
a layout is tried. The FIFO peak below shows that the snapshot link itself has room at
LANES = 4.

Simulation
==========

The case (``tests/lanes/lanes_cases.py``) opens all 40 x LANES slots in the first seven
chunks. Even slots are SF5 from chunk 40 and odd slots SF6 from chunk 8, two symbols
each, so every slot ends its first symbol in chunk 71 and every lane writes a snapshot at
each of its 40 positions in that window. The samples carry 5 bits of noise over 140
chunks. The expected snapshot words come from the reference model's lane functions,
unchanged. The model holds LANES only for its deadline figures, and its lane arithmetic
is per slot, so it takes any LANES value. The partition bench's own generator does not,
because its full case names 120 slots, and the bench here is a new one in the same
style.

The bench (``tests/lanes/lanes_tb.sv``) drives the partition's ports with the sample
cadence, the opens and ``snap_ready`` at 70%, and compares every snapshot word with the
model's. It also fails if the case was written for another LANES value than the package it
is built with, if a slot sends other than two snapshots, or if an open is not taken. A run
passes only with a zero exit, which every failed assertion takes away, and the line
``LANES PASS``. The assertions are compiled in (the simulator keeps them unless told
otherwise), among them the 24-cycle frame assertions of ``part_tracker``: no chunk RAM
write outside its frame slot, and no read and write in one cycle.

::

    lane 0: 40 slots, 80 snapshots
    lane 1: 40 slots, 80 snapshots
    lane 2: 40 slots, 80 snapshots
    lane 3: 40 slots, 80 snapshots
    LANES 4, SLOTS 160: 160 packets, 960 snapshot words, 140 chunks, last word at cycle 140449 of 146389, FIFO peak 47 words
    LANES PASS

The burst of chunk 71 fills the snapshot FIFO to 47 of its 255 words at LANES = 4,
against 5 at LANES = 3 and 3 at LANES = 1 and 2. At four lanes the snapshot writes take
12 of the 24 frame cycles, and the FIFO reads the RAM only in the others.

Checks seen to fail
===================

- For each value the sweep also runs the case with one idle cycle added after sample
  5,000, which breaks the cadence. It must fail on the frame assertion, and it does at
  LANES = 1 and 4 (92 failures of "chunk RAM write outside its frame slot" each, with
  wrong snapshot words after them).
- The LANES = 4 case on the LANES = 1 build fails on the bench's LANES check, on the
  case size, and on the tracker's assertion that a slot-open message names a slot beyond
  SLOTS.
- The LANES = 4 run with one bit of expected word 500 flipped ends ``LANES FAIL: 1
  errors``.
- The sweep ends ``lanes: FAIL`` when synthesis or the simulator fails, and when the
  package copy does not set LANES (a package without the LANES line).

Not run
=======

- No floorplan, placement, routing or sign-off at any other LANES value.
- The top was neither synthesized nor simulated at other values, so the join, the
  descriptor's slot allocation and the deadline at LANES = 4 (160 packets) stay unmeasured.
- The simulations cover SF5 and SF6 on time, with one seed. Late opens, SF7 and above,
  full-scale tones and a held snapshot link were not run at other LANES values.
- The new bench was run only in the simulator, not in Verilator.
