===================================
Whole sign-off of both 2:1 levels
===================================

Both levels were signed off on the routed 2:1 layouts (RTL 68f2235), each in one whole
run of the sign-off command with ``--record``, both modes (func and shift) in each run,
the partition first. The kit's extra DRC rules are left out at both levels
(``extra_rules = false``, as for a design of over 10,000 cells), and the DRC run does not
check density. Both are noted by the command in each run.

Partition
=========

The first whole run (flow commit 06ffd65, 18.5 minutes on 8 threads) failed two checks
that had failed before, and passed the rest::

    FAIL  electrical   13 of 19 items passed, 216 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_snap_ram.u_macro/A_DOUT[30] 277 fF (at most 64)
    FAIL  gatesim      18 of 19 items passed, 915 s
            fail pending/*: nothing fails under the pending row aoa_part:gatesim: remove the row

The gate-level runs all pass since the bench gives each reset a falling edge at power-up
(commit 003ddd3), so the pending row was removed. The capacitance miss came from the
detailed router, which took one RAM output round the snapshot RAM (runs record of the
routed layouts), and the route stage now ends with ECO rounds on the extracted wires.
The second whole run (commit 90e82a1, 16 minutes on 10 threads) passed every check.

That layout had been placed at 7 threads. Built from an empty folder at the default 8
threads, with the offset groups sized again on the routed wires and the partition's
extra bench ``held`` (runs/2026-12-23-aoa_part-mutants.rst), the partition was signed off
a third time (commit 88bf90b, 16 minutes on 10 threads). This is the partition of the
final layouts::

    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  gatesim      18 of 18 items passed, 755 s
    PASS  lvs          11 of 11 items passed, 777 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 944 s
    SIGNOFF PASS aoa_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (90e82a1)
     - Third run (88bf90b)
   * - setup slack (slow, func)
     - +0.107 ns
     - +0.107 ns
   * - hold slack (fast)
     - +0.060 ns
     - +0.060 ns
   * - electrical
     - pass
     - pass
   * - IR drop VDD / VSS (limit 1%)
     - 0.091% / 0.095%
     - 0.091% / 0.095%
   * - power on the workload (typical)
     - 55.9 mW
     - 55.9 mW
   * - lines / branches covered
     - 98.4% / 97.2%
     - 98.4% / 97.9%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (26 of 30 by the design's bench alone)
   * - bench CPU (the command's note)
     - 105 s
     - 85 s

Two mutants survive, slot 72's active bit read as 1 in a run event and the tracker's lane
match stuck at 1. Neither can change a port; the reasons are in the mutant record.

A fourth whole run (commit 6e7e741, 12.6 minutes on 12 threads) judged the same layout
with its GDS written without time stamps, which the top's run needs (see below). It
passed with the same figures: ``SIGNOFF PASS aoa_part: 28 passed``.

Top
===

The first whole run of the top on the ring layout (the 7-thread layout of 06ffd65) showed
the grid whole and setup met, so their pending rows were removed::

    FAIL  grid         7 of 9 items passed, 90 s
            fail pending/connected/VDD: nothing fails under the pending row aoa_top:grid:connected/VDD: remove the row
    FAIL  slack        45 of 46 items passed, 254 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row aoa_top:slack:setup/func/slow_1p08V_125C: remove the row

Its ``rtl`` check stopped with an error::

    ERROR rtl          0 of 1 items passed, 1932 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_eigen.v_im[0][0], u_eigen.v_im[0][10], u_eigen.v_im[0][11] and 473 more); check the design's clocks and each reset's level

The check's random runs never start the power iteration, which runs only on a whole
packet from the covariance unit, so nothing behind the eigen multipliers that synthesis
restructured can move. Without the ``[[retimed]]`` entry it failed on the same 604
registers. This is listed as a ``tool:`` row; ``make equiv-ci`` stands in (synthesized top
against its RTL, routed top against the synthesized one, register by register).

The second whole run (commit 7c3c012, the final layouts) failed three checks for one
cause::

    ERROR lvs          12 of 13 items passed, 1381 s
            error inside/aoa_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  drc          3 of 4 items passed, 3460 s
            fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4175.32, 1463.70) in aoa_top, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail aoa_part: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS had been written again after its sign-off run (the extraction fix of
7c3c012 reran the partition's route stage), and the GDS writer put a new time stamp into
it. The command then no longer took the partition as signed off and checked inside it,
where the kit's SRAM layouts have Metal1 pins off the 5 nm grid (the partition's own run
takes the SRAMs as black boxes). The GDS is now written without time stamps (commit
6e7e741: two writes of the same layout give the same file), and the partition was signed
off again on that GDS before the top's last run. Every other check of this run passed,
with setup +0.007 ns at the slow corner, hold +0.053 ns, IR drop 0.075%, 45.8 mW, lines
and branches 99.1% and 97.9%, mutants 27 of 30 and 19 of 20.

The third whole run (commit 6e7e741, the final layouts, 23 minutes on 12 threads, after
the partition's fourth run) passed every check but ``rtl``, which is listed::

    PASS  slack        45 of 45 items passed, 135 s
    PASS  gatesim      20 of 20 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  lvs          12 of 12 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1140 s
    OPEN  rtl          0 of 1 items passed, 1387 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN aoa_top (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (slow, func)
     - +0.007 ns, u_descriptor.bin[9] to the open relay of partition 3
   * - hold slack
     - +0.053 ns
   * - clock latency, skew
     - 2.826 ns, 0.420 ns
   * - IR drop VDD / VSS (limit 2%)
     - 0.104% / 0.096%, both inside u_part0
   * - power on the workload (typical)
     - 269.2 mW, 225.7 mW of it in the four partitions
   * - lines / branches covered
     - 99.1% / 97.9%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
   * - cells, synthesized (all levels)
     - 87,397 (220,056)

The setup slack at the slow corner is 0.243 ns below the flow's own figure (+0.250 ns).
The command's slow corner takes 1.12 times the nominal capacitance, which the flow's
figure leaves out; the gap was not analysed further, and the margin is thin. Mutant survivors: the core link's reset synchronizer's first stage never
reset (20), a search squarer's low partial product bit stuck at 1 (23), partition 2's
tracker snap_write_first inverted (28), and the covariance unit's info_wait[0] stuck at 0
(94, control). They need better tests and are listed in README.
