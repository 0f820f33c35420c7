=======================================
Own simulation scripts in the simulator
=======================================

Until 81f5005 the top bench script, the relay bench and every unit bench built and ran in
Verilator, with the simulator only behind ``--sim`` or ``SIM_RUN``. At 81f5005 they run in
the simulator by default, with the command that the make include gives (``SIM_RUN``,
printed for shell scripts by ``tests/tool.sh``). The scan shift, four-state reset and LANES
scripts already ran there and now take the same command, which turns specify blocks off
for every run. Verilator stays behind ``tests/run_bench.sh --verilator``, since sign-off
runs the bench there. The RTL, the benches and the cases are those of 17cd3b4 in every run
below.

We ran each changed script with the simulator and compared it with the Verilator run of
the same bench, back to back between 18:52 and 19:02. Layout runs of other work kept the
machine at a load average of 11 to 15 on its 15 cores, so wall times are loose and the CPU
columns (user and system seconds of the whole command, from ``/usr/bin/time``) are the
figures to compare.

Results
=======

Every run passed in both tools. The top bench's 11 runs print the same summary, report
and manifold lines, and the partition bench's 12 runs print the same log line for line.
Figures drawn from ``$urandom`` (stall, gap and ready patterns) differ, because the tools
draw other streams from one seed. The bench's own figures move with the seed in the
simulator too (``search``: 55, 53 and 53 sweeps at ``+seed=1``, 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Script and run
     - Verilator
     - Simulator
   * - ``tests/run_bench.sh``, 11 runs
     - 11 pass, ``report_cycles`` 34101, 120 reported
     - 11 pass, the same lines
   * - ``tests/run_bench.sh +test=sf12``
     - pass, 4 results, worst time error 1.00 ticks
     - pass, the same
   * - ``tests/run_bench.sh --part``, 12 runs
     - 12 pass
     - 12 pass, the same logs
   * - ``tests/relay/run.sh`` (random)
     - pass, 22 results
     - pass, the same summary
   * - ``tests/unit/eigen/run.sh``
     - 400 vectors bit-exact, 205 cycles an entry
     - the same
   * - ``tests/unit/search/run.sh``
     - 100 angles bit-exact in 54 sweeps
     - 100 angles bit-exact in 55 sweeps
   * - ``tests/unit/cov/run.sh``
     - 805 sets, 244 ended, 128 link errors, 16,593 cycles
     - the same counts, 16,427 cycles
   * - ``tests/unit/part/run.sh`` short, raise, held, full, sf12
     - pass (full: 720 snapshot words, 120 opens)
     - pass, the same lines
   * - ``tests/unit/topctl/run.sh`` apb, gray
     - 291 transfers; 72 conversions, 9 captures
     - the same
   * - ``tests/unit/topctl/run.sh`` descriptor
     - 557 opens, 70 late
     - 561 opens, 66 late
   * - ``tests/unit/topctl/run.sh`` queue
     - 9,067 ended, 7,088 results
     - 9,124 ended, 7,245 results

The scripts that already used the simulator passed with the new command on the release
1.0 layouts and netlists: ``tests/scan/run.sh`` (60 chains at the top, 809 shift cycles,
and the wrong length and the spliced chain fail as they must), ``tests/xprop/run.sh`` (24
controls known for 2000 core cycles on the RTL and the netlist, also through ``make
xprop`` on a build of our own) and ``make lanes LANES_SYNTH= LANES_SIM="1 4"`` (last word
at cycle 140,430 and 140,449 of 146,389, as in the LANES record, and the cadence break
fails at both). These three ran from the working files just before 81f5005, which
committed them unchanged.

Run time
========

Commands as in the table above, with ``BUILD`` set to a folder of our own. The Verilator
unit figures are the scripts of 17cd3b4, which built in Verilator. Both columns include
the vector and case generation, and the Verilator column includes its build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Script
     - Verilator, CPU s (wall s)
     - Simulator, CPU s (wall s)
   * - ``tests/run_bench.sh``, 11 runs
     - 206.3 (73.4)
     - 185.6 (56.0)
   * - ``tests/run_bench.sh +test=sf12``
     - 383.0 (383.2), run alone
     - 95.8 (67.7)
   * - ``tests/run_bench.sh --part``, 12 runs
     - 38.6 (21.4)
     - 55.9 (27.2)
   * - ``tests/relay/run.sh``
     - 122.4 (53.0)
     - 13.3 (4.3)
   * - ``tests/unit/eigen/run.sh``
     - 27.6 (11.7)
     - 1.0 (0.8)
   * - ``tests/unit/search/run.sh``
     - 30.0 (15.6)
     - 1.3 (0.9)
   * - ``tests/unit/cov/run.sh``
     - 26.5 (12.7)
     - 1.2 (0.9)
   * - ``tests/unit/part/run.sh``, five cases
     - 196.4 (112.2)
     - 65.7 (53.3)
   * - ``tests/unit/topctl/run.sh``, four benches
     - 107.8 (46.6)
     - 2.5 (1.5)

Verilator's 206 s for the top bench are about 115 s of build and 91.5 s of runs (the
``cpu`` lines of its logs). The simulator compiles the bench again for each run. In the
partition bench that comes to 4.7 s of CPU a run, against 0.6 s a run and a 31 s build
in Verilator, which makes it the one script that got slower. The top bench takes the
kit's clock-gate model in the simulator, where Verilator has a latch model of its own.
Direct runs of the 11 cases with that latch model took about 108 s of CPU in an earlier
pass at 17cd3b4, so the kit's model costs about 80 s.

Failing inputs
==============

Each changed script was seen to fail on a bad input:

- ``tests/run_bench.sh "+test=begin_edge +cases=COPY"``, with one expected angle in the
  copy changed from 145 to 146, fails on ``MISMATCH ... tag 1: angle 145, expected 146``,
  and on ``cannot read`` for a missing case folder. ``tests/relay/run.sh`` with
  ``RELAY_CASES`` at the same copy fails on the same mismatch.
- In a copy of the repository whose vector and case generators change one hex digit in
  the middle of their output, the eigen, search, cov and partition unit scripts fail
  (case 199, result 49, entry 102, snapshot word 40).
- ``tests/unit/topctl/run.sh gray`` fails on the time-base step assertion (28 errors) in a
  copy whose bench forces the Gray count to a jumped value.
- ``tests/xprop/run.sh rtl`` with ``XPROP_SWAP`` putting in a result queue whose
  ``res_valid`` keeps its value in reset fails on ``res_valid is x at core cycle 31``.

Continuous integration
======================

``make ci BUILD=<folder> THREADS=4`` ran from 19:02 to 19:26 on the checkout at 81f5005
(1438 s of wall time, 2690 s of CPU), on a build folder that held the release 1.0 layouts
and the partition and top synthesis of an earlier ``make xprop`` there. It ended with exit
0: the sign-off bench of both levels in Verilator (15 and 16 items), the flow through the
top's ECO stage and GDS, the early runs, the floorplan, layout and flat timing checks, the
equivalence proofs and the four-state reset check, which is the one CI step that runs the
simulator. Other changes were in progress in the same working tree during that run, so it
shows that the CI entry runs and not the state of any one commit. ``.ci/run`` checks for
``openroad``, ``signoff``, ``verilator`` and ``klayout``. Beside the simulator, which
comes with the machine as the router does, the simulation scripts need only make, bash
and python3, and ``.ci/run`` installs make and python3 where they are missing. We did not run ``.ci/run`` itself,
whose only difference is the coverage and mutant checks of sign-off, which run in
Verilator.

Open
====

- The Gray unit bench's ``+break_gray`` forces ``u_time_base.gray`` to an expression of
  itself. The simulator keeps such a force continuous, as the standard describes, and
  ends the run with an error before the step assertion fires. In Verilator the run goes
  on to the assertion, which stops it. No script runs that plusarg. Forcing a value computed
  beforehand makes it fire in the simulator, but the bench has not been changed.
- The unit and relay benches no longer run in Verilator. Sign-off runs only the top and
  partition benches there, which ``--verilator`` still builds and passes.
