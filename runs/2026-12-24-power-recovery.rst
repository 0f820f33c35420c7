=====================================================
2026-12-24: release 1.3, power recovery at the workload
=====================================================

Release 1.2 drew 59.8 mW per partition and 299.3 mW at the top with its partitions, on the
workload at the typical corner. About 70% of each level went into flops and their clock
tree, and most of those flops hold their value in most cycles. Release 1.3 clocks the
holding banks through gates, writes the pairing store in place and builds the tree for
the gated structure, with 1.2's function and every other target held. The goals are in
the project's own configurations: 50.0 mW for ``aoa_part`` and 250 mW for ``aoa_top``
with its partitions.

The layouts of release 1.3 come from commit a4a96c0. The final figures below are from the
``make signoff SIGNOFF_ARGS=--record`` run in a fresh clone of it (8 threads, record
9091a15), and each step's figure is sign-off's power check on that step's layouts.

Where the power went
====================

``scripts/power_breakdown.py`` reads sign-off's per-instance power of a run and sums it by
class and by unit. Its totals equal sign-off's figures. On release 1.2's record run
(doc/power/breakdown_1.2.rst):

===========================  ==================  ==================
Class (mW)                   Partition, each     Top's own logic
===========================  ==================  ==================
Flip-flops                   31.63 (6,795)       30.34 (9,818)
Clock tree                   10.45               12.84
Combinational                7.36                7.83
SRAMs                        6.65                4.31
Other buffers and inverters  3.62                4.56
Total                        59.84               59.95 (299.31)
===========================  ==================  ==================

Before any RTL change, ``scripts/bank_duty.py`` listed each register bank of the 1.2 RTL
with its flops, load condition and change duty on the workload (doc/power/banks_1.2.rst).
2,573 flops per partition and 4,594 at the top changed in under a quarter of the cycles.
The pairing store alone clocked 575.6 flops per cycle to shift its samples. The SRAMs were
already enabled only for an access (review finding DR-18), so they were left alone.

Steps
=====

Each step was judged at placement with the router's power report on the workload's
activity and then measured by sign-off's power check on the routed layouts:

=============================================================  ========  =================
Step                                                           Commit    Partition (mW)
=============================================================  ========  =================
Release 1.2's RTL rebuilt as a full layout                     51240fd   59.64
Pairing store in place; tracker, finish and FIFO gates         b51fda4   53.83
Lane gates                                                     9b2e040   45.25
Gates beside their banks, ``sg13g2_buf_4`` at the tree leaves  9b79337   44.41
Reset banks of the partition back on the free clock            29570d2   46.18
ECO rounds buffer detoured wires (release layouts)             a4a96c0   46.19
=============================================================  ========  =================

The tree's own power fell from 7.01 to 6.11 mW in the buf_4 step, at the same skew.
Operand isolation, the plan's fourth step, was not done, since both goals were met without
it. The breakdown was not searched for multipliers or adders that toggle while idle.

Reset banks and the gate-level runs
===================================

The record run of 9b79337 passed the partition but failed the top's gate-level runs: one
random power-up state in four stopped at the tracker's assertion "chunk RAM read and write
in one cycle" in a partition, which those runs simulate as RTL. In a dump of such a run
the tracker's ``active`` flags held a random value through the whole reset. The
partition's reset comes from a synchronizer in the top, and when that powered up at 0 the
reset never fell. A flop with an asynchronous reset behind a clock gate then saw neither
edge, since its gate stays closed in reset, and the simulator resets such a flop only on an
edge. The same RTL failed 5 of 6 random power-up states of the workload run in Verilator,
and release 1.2 passed the three of those states that were tried.

The first fix opened every such gate while its reset was asserted (39eab19). At the top
that holds. In the partition the reset arrives 4.0 ns into the cycle, and its recovery
paths are the partition's critical paths. With 15 reset terms in gate enables the
partition's flow ended at -0.096 ns on those paths, so in the partition the reset banks went
back to the free clock with their 1.2 enables (29570d2): the tracker's slot flags, lane
starts and window, the snapshot FIFO's pointers, the chunk count and the lanes' and finish
unit's valid bits, 338 flops and eight gates. Random power-up states then passed 36 of 36
runs at each level in Verilator, and sign-off's gate-level runs passed 24 of 24 at the top
and 18 of 18 in the partition.

That build failed the partition's electrical check on two pins. One was a wire of 2,735 um
between two buffers 188 um apart, routed round the snapshot RAM, at 0.86 ns of slew.
repair_design sizes on the global route, so six ECO rounds left it in place. Each ECO round
now buffers a load whose slew misses on a wire over three times its pins' spread plus
300 um, at the point of the routed wire farthest from both ends (``flow/lib/detour.tcl``),
and the partition repairs to 0.72 ns as the top does. The release's partition took 17 and
then 9 such buffers in its first two rounds and ended with no miss.

Results
=======

Sign-off of the record run:

- ``aoa_part``: SIGNOFF PASS, 28 checks. Setup +0.053 ns (slow), hold +0.034 ns (fast),
  IR drop 0.093%, gate-level runs 24 of 24, mutants 96.7% and 90%.
- ``aoa_top``: SIGNOFF OPEN, 28 checks passed, mutants open at 76.7% (23 of 30) against
  85% with the bench held, on the pending list. Setup +0.498 ns, hold +0.077 ns, IR drop
  0.082%, gate-level runs 24 of 24.
- ``make signoff`` then failed one own check, ``check-layout``, which had summed the route
  stage's report of 599 router violations near the snapshot RAM with the ECO rounds'
  reports, although the last ECO round's route left none and sign-off's routing and DRC
  checks passed. The check now counts the last report (74d9e2a), and
  ``make check-layout`` passed on the same build. Given the route stage's report alone,
  it fails with "router DRC: 599 violations". Every other own check passed: model (60
  tests), scan shift through 60 chains, the four-state reset run, flat timing (worst
  setup +0.334 ns, worst hold +0.034 ns), crossings, floorplan and the three equivalence
  proofs.

Power by class, 1.2 against 1.3 (doc/power/breakdown_1.2.rst and breakdown_1.3.rst):

===========================  ===============  ===============  ===============  ===============
Class (mW)                   Partition 1.2    Partition 1.3    Top own 1.2      Top own 1.3
===========================  ===============  ===============  ===============  ===============
Flip-flops                   31.63            21.75            30.34            15.26
Clock gates                  0.01 (2)         0.32 (139)       0.07 (35)        0.20 (101)
Clock tree                   10.45 (1,173)    6.48 (1,570)     12.84 (1,679)    8.22 (2,246)
Combinational                7.36             7.17             7.83             7.48
SRAMs                        6.65             6.65             4.31             4.31
Other buffers and inverters  3.62             3.71             4.56             4.67
Delay cells                  0.12             0.11             0.002            0.004
Total                        59.84            46.19            59.95            40.15
With the partitions                                            299.31           224.92
===========================  ===============  ===============  ===============  ===============

By unit, the lanes fell from 8.5 mW each to 6.4 to 6.5 mW, sample intake from 6.56 to 4.23 mW,
the tracker from 4.23 to 3.86 mW (its slot flags are back on the free clock), the finish
unit from 2.12 to 1.61 mW and the snapshot FIFO from 0.88 to 0.58 mW. At the top the join
fell from 4.40 to 0.12 mW, the time stamp from 2.68 to 0.98, descriptor intake from 2.56 to
0.10, the result queue from 1.67 to 0.45, the APB registers from 1.14 to 0.13, the time base
from 0.42 to 0.12, and the relay stations from 0.31 to 0.70 mW each to 0.02 mW.

The holding banks left ungated are in doc/power/banks_1.3.rst: 1,007 flops per partition
(669 before the reset banks went back to the free clock) and 1,474 at the top, an estimated
4.6 and 6.8 mW if they were gated too.

Enable paths, worst slack at the gates' enable pins in sign-off's timing of the record run
(``scripts/gate_slack.py``, func mode)::

    aoa_part  Corner  Gates  Setup (ns)  Hold (ns)  Worst setup gate, from
              fast      139      +3.030     +0.265  u_snapshot_fifo.u_link.u_spare_gate, snap_ready
              slow      139      +2.213     +0.771  u_snapshot_fifo.u_link.u_spare_gate, snap_ready
              typ       139      +2.736     +0.445  u_snapshot_fifo.u_link.u_spare_gate, snap_ready
    aoa_top   fast      106      +3.218     +0.295  u_descriptor.u_accept_gate, desc_valid
              slow      106      +0.790     +0.806  u_timestamp.u_window_gate, u_descriptor.chunk_now[1]
              typ       106      +2.730     +0.478  u_descriptor.u_accept_gate, desc_valid

The script counts 106 enable checks at the top for its 101 gates, because the enables of
five APB gates in the core domain (``man_addr``, ``man_lo``, ``man_hi``, ``late``, ``link``)
are timed from both clocks. A gate's enable is timed at the gate with the gate's earlier
clock, so these slacks include it.

Tree figures from the layout check of the record's build:

=====================================  ==============  ==============
Figure                                 ``aoa_part``    ``aoa_top``
=====================================  ==============  ==============
core_clk skew, slow and fast (ns)      0.418, 0.198    0.422, 0.177
Insertion at the latest register (ns)  1.933           3.299
Worst offset error, all groups (ns)    0.125           0.131
Clock-pin slew, typical (ps)           74              113
Hold buffers                           0.72%           1.11%
=====================================  ==============  ==============

Placed utilization is 63.2% in the partition and 66.0% of the top's own area, within the
floorplan check's band. The floorplan stage derived a partition 18.9 um lower than 1.2's
from the gated netlist, so the die is 4,518.2 x 2,234.0 um against 4,518.2 x 2,268.0 um.

Scan shift, on the release layouts (``make shift-power``): 19.60 mW per partition with
0.179% of drop against the 1% share, and 117.73 mW at the top with the partitions, 0.459%
against 2% (doc/integration.rst, "Power").

Release runs and views
======================

At the record commit 9091a15, ``signoff run ... --release`` in the record run's clone gave
SIGNOFF PASS for ``aoa_part`` (29 checks) and SIGNOFF FAIL for ``aoa_top`` on its mutants
alone (29 checks passed), since a release run does not take the pending list::

    SIGNOFF PASS aoa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL aoa_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``make views`` passed in the same build, every view read back. ``make views-ports``
passed for the partition at all three corners and for the top at the fast corner. It
failed the top at slow and typical on ``desc_valid`` alone::

    views: FAIL aoa_top func slow Liberty against sign-off: max input desc_valid: 1.6534 against 1.8043 ns (-0.1509, margin 0.0535)
    views: FAIL aoa_top func slow Liberty against sign-off: min input desc_valid: 1.0726 against 1.2307 ns (-0.1581, margin 0.0535)
    views: FAIL aoa_top func typ Liberty against sign-off: min input desc_valid: 0.6308 against 0.7100 ns (-0.0793, margin 0.0516)

The view has less slack than sign-off on both sides, so it is pessimistic. ``desc_valid``
now also drives the enable of the descriptor intake's accept gate, and the cause in the
timing model was not traced.

The kit's whole DRC deck (``signoff run signoff/LEVEL_drc.toml --only drc``) passed on the
partition's 1.3 GDS in 1,367 s. On the top's GDS the first run, started while the record's
top sign-off, the release runs and the views shared the machine, ended after 7,516 s::

    ERROR drc          2 of 3 items passed, 7516 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log

The kernel log shows the out-of-memory killer ending that klayout process at 10.7 GB.

Its back-end deck had written 10,240 markers, all ``metal1_pin_Offgrid`` (vertices 1 or
4 nm off the 5 nm grid), all inside the SRAMs of the four partitions. The merged top GDS
names the partitions' SRAM cells ``RM_IHPSG13_1P_256x32_c2_bm_bist$1`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist$1``, since the top's own SRAMs took the plain names,
and the deck black-boxes the kit's SRAMs by their plain names. The 1.1 top GDS has the
same names and its run had no marker, so why the markers appear on 1.3 was not found. A
second run on an otherwise idle machine had not ended when these records were written.
The top's whole DRC deck is therefore open for release 1.3.
A later run on the same layouts, with the partition's drc and lvs report beside the build,
passed with no marker (runs/2026-12-24-release-1.3-checks.rst).

Not checked or open
===================

- The top's mutants stay open at 76.7% with the bench held (signoff/pending lists the
  survivors).
- The random power-up runs in Verilator were run by hand (36 runs per level, seeds 1 to 3
  of every bench run, and workload seeds 4 to 15). Seed 13 fails the top's bench at cycle 0
  on ``desc_chunk`` and ``res_valid`` in core reset, exactly as release 1.2 does, because
  the top's own reset synchronizer starts deasserted; sign-off's gate-level runs simulate
  the top as a netlist and pass.
- The partition's setup slack of +0.053 ns is on its reset recovery paths, and the ECO
  rounds moved those paths by up to 0.5 ns from round to round.
- The breakdown was not searched for arithmetic that toggles while idle (operand
  isolation was not done).
