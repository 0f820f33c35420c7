==========================
aoa_top bench time
==========================

The top's sign-off bench is ``tb/aoa_tb.sv`` with ``tb/aoa_harness.sv`` and the 11 runs of
``design.json``. At 59e02e5 the sign-off command measured 102 s for all runs together
(``signoff run signoff/aoa_top.toml --only design,bench -j 4``), and 113 s in a second run
at 08:42 with the machine busy with layout runs. It asks for under 40 s, because gatesim and
the mutant check repeat every run. Almost all of that time is simulated core cycles, about
80 us each for the whole top in Verilator, so the time follows the length of the cases.
The one exception is the time-base lead of ``low_bits``, 2^19 time-base ticks with the core
and APB clocks held, which costs about 6 s by itself.

The cases were much longer than what they check:

- The workload's 120-packet burst ended in chunk 99, with descriptors sent two per chunk
  over 60 chunks and the report-window packets sent up to chunk 122.
- ``random``, ``timebase`` and the reset case carried SF6 and SF7 packets (64 and 128 chunks
  a symbol) and packets of two or three symbols, sent over 40 to 90 chunks.
- In ``exhaust`` the second group of 100 packets had three symbols, and the three packets
  at the begin rule's edge were sent in chunk 138, so the result queue was held from chunk
  139 and filled only once the second group ended.
- The reset runs loaded the whole manifold before the reset in mid-traffic (19 chunks) and
  then ran the whole case again.

Fix
===

We changed the generator (27c8948) and the harness (738970b):

- Every packet is SF5 and one symbol long unless its case needs more, and descriptors are
  sent from chunk 1. The workload's burst ends in chunk 37, ``random`` sends 22 packets in
  chunks 1 to 8, ``timebase`` starts its 7 packets in chunks 5 to 16 and the reset case in
  chunks 5 to 9. ``begin_edge`` sends one packet in each of chunks 2 to 7.
- ``exhaust`` keeps its 120 + 100 + 3 packets. The first 120 end in chunk 39, the other 100
  wait for slots and then for entries (all taken by chunk 45, their limit is 48), and the
  edge packet and the two late ones come in chunk 52, so the queue is held from there.
- The two SF6 packets and the two two-symbol packets that the short runs still need are
  in ``manifold``, where they end in chunk 68 while the run lasts 72 chunks anyway.
- ``core_reset`` and ``all_resets`` load the first 256 manifold words before the reset and
  the other 256 after it. Their results then also show that the RAM kept the first half
  through the reset, and the reset comes after 10 chunks instead of 19.
- The lead of ``low_bits`` is one delay with only its last 16 ticks counted, so no process
  wakes on every tick and the core clock starts on the same tick as before.
- ``domain_resets`` sends its nine ``tbase_sync`` phases one chunk apart instead of two,
  and holds CTRL.enable low for 512 cycles instead of 2000.

Results
=======

Both columns come from the command's own figures (``cpu`` in each run's log, and the
``core_clk`` edge count it prints), measured back to back while layout runs kept the
machine busy: 59e02e5 at 08:42 (``signoff run signoff/aoa_top.toml --only design,bench
-j 4``) and 27c8948 at 08:45 (``--only design,bench,coverage,mutants -j 4``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Core cycles before
     - Core cycles after
     - CPU before, s
     - CPU after, s
   * - ``workload``
     - 182,004
     - 84,128
     - 13.8
     - 6.4
   * - ``random +seed=1``
     - 156,326
     - 51,677
     - 10.9
     - 4.1
   * - ``exhaust``
     - 221,545
     - 129,047
     - 15.6
     - 9.4
   * - ``manifold``
     - 92,820
     - 73,949
     - 6.5
     - 5.4
   * - ``low_bits``
     - 44,466
     - 44,466
     - 9.2
     - 9.8
   * - ``timebase``
     - 159,362
     - 50,830
     - 15.0
     - 3.8
   * - ``begin_edge``
     - 63,106
     - 43,650
     - 4.5
     - 3.4
   * - ``core_reset +seed=1``
     - 122,818
     - 58,308
     - 8.6
     - 4.4
   * - ``domain_resets +seed=1``
     - 108,624
     - 52,939
     - 8.1
     - 3.8
   * - ``all_resets +seed=1``
     - 122,818
     - 58,180
     - 8.7
     - 4.3
   * - ``all_resets +seed=2``
     - 122,818
     - 58,180
     - 12.0
     - 4.2
   * - total
     - 1,396,707
     - 705,354
     - 112.9
     - 59.1

The command's note reads ``the runs took 59 s in all`` after and 113 s before. A second
pair at 09:21, with the machine nearly idle, gave 121 s before and 65 s after (70 s in a
run a minute earlier). The cycles halve. ``low_bits`` keeps its lead, since mutant 22 (Gray bit 19 of the time-stamp
synchronizer stuck at 0) needs a count of at least 2^19, and the delay saved less than the
machine's noise. On this machine the bench is still over the 40 s that the command asks
for. The same machine measured the old bench at 102, 113 and 121 s within two hours, so
we compare only runs made back to back.

Coverage is unchanged: 99.115% of lines (2127 of 2146) and 97.987% of branches (925 of
944), before at 59e02e5 and after at 27c8948.

The mutant check drew the same 50 mutants before (59e02e5, ``--only mutants -j 4``, 1104 s)
and after (27c8948, 884 s), and catches the same ones:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - All draw
     - Control draw
     - Survivors
   * - before
     - 27 of 30
     - 19 of 20
     - 20, 23, 28; 94
   * - after
     - 27 of 30
     - 19 of 20
     - 20, 23, 28; 94

Mutant 3 was set aside by the command's rule in both. The command tried the runs in
another order, so the first run to fail changed for 12 mutants. For example mutant 8, a
relay station on partition 3's open link, failed first in ``exhaust`` and now in
``domain_resets``, and 18 and 27 in ``workload`` instead of ``all_resets``. Every mutant
caught before is caught after.

The partition's sign-off bench replays the top's cases, so its files were regenerated
with them (``tests/unit/part/part_cases.py --bench``). ``signoff run signoff/aoa_part.toml``
gives the same figures before (59e02e5) and after (27c8948): 29 of 30 and 19 of 20 mutants
of the same draw, with survivors 1 and 90, and 99.064% of lines and 98.578% of branches.
Its 12 runs take 6.7 s against 9.1 s.

Survivors
=========

None of the four changes an output that the interface specifies. We examined a test for
each, and the reasons below say what would have to happen at a port. Two of the conditions
were measured in a copy of the RTL, not committed, with monitors on the partitions'
snapshot FIFOs and on ``u_covariance``, which ran all 11 runs.

20, ``u_reset.u_core_link.stage1`` never reset
  The core side of the register handshake then leaves reset on the first ``core_clk`` edge
  after ``core_rst_n & apb_presetn`` rises instead of the second. In that one cycle its
  registers hold their reset values, and they change only if the APB side's request
  toggle has passed both stages of ``u_request_sync``. The APB side is reset by the same
  combined reset, and its request can toggle at the earliest on the fourth ``apb_pclk``
  edge after the rise (two synchronizer edges, ``link_up``, then the start), which is at
  least 60 ns at the interface's 20 ns period, and after a core reset it also waits for
  ``core_ok``. The core side is out of reset 15.6 ns after the rise at the latest, with or
  without the fault. A port could differ only with ``apb_pclk`` about four times faster
  than ``core_clk`` or with ``core_clk`` stopped across the release, and even then only by
  the wait states of one access, which the interface leaves to the clock phases.
  We added the test that this calls for to ``domain_resets``: core resets of about 80 ns,
  each asserted while a read waits, released at five phases of ``apb_pclk``, and a read of
  ID started 0 to 6 APB cycles after each rise, of which every read that starts 100 ns or
  more after the rise must complete normally. Reads complete from the third cycle on at
  every phase. Built on the mutated netlist that the command wrote for the after run, the
  run passes with mutant 20 on, from zeros and from ones, as the argument says.

23, ``u_search.g_square[1].u_square.low_part[1]`` stuck at 1
  The low partial product is ``value * value[7:0]``. With value = 256 h + l it equals
  256 h l + l^2, and its bit 1 is bit 1 of l^2, which is 0 for every l because a square is
  0 or 1 modulo 4. The fault therefore adds exactly 2 to every square of slot 1 and 4 to
  every score of slot 1, and the largest score is at most 2^37, so nothing wraps. A slot's
  score is compared only with the same slot's best score, and the best row is the only use
  of it, so no input at all can change a port. The command's proof did not finish within
  its minute on the two 19-bit multipliers.

28, ``u_part2.u_tracker.snap_write_first`` inverted
  The snapshot FIFO then applies its room test to the second and third words of a
  snapshot and its discard flag to the first. Both are inactive while the FIFO has room
  for a whole snapshot (at most 252 of its 255 words in use), so the fault changes a port
  only if partition 2's FIFO holds more than 252 words, about 84 snapshots. That would show
  as a lost or broken snapshot, a header mismatch counted in ERRORS[31:16] and a missing
  or wrong result. At the top the partition's ``snap_ready`` comes from the join, which
  takes a set at least every 8 cycles and never waits for the result ring, while a window
  brings at most one snapshot every 8 cycles. No input of ``aoa_top`` can hold the join.
  The monitor found at most 3 words in any partition's FIFO in all 11 runs. The
  partition's own bench catches the fault with ``snap_ready`` held low (case
  ``part_held``).

94, ``u_covariance.info_wait[0]`` stuck at 0
  The counter then stays at 0, so a W4 write that finds ram1 busy never holds back new
  sets and waits until ram1 has a free cycle. That differs only after ram1 has been busy in
  63 consecutive cycles while the write waits, which takes 12 or more sets of odd entries
  started exactly 6 cycles apart (an odd entry uses ram1 at all six offsets of a set). The
  lanes deliver at most one set every 8 cycles, and with one set every 8 cycles the
  admission rule gives at most 10 busy cycles in a row. A longer stretch needs a backlog
  of sets, which a stall of 18 cycles or more gives. An eigen read can stall that long (it
  waits up to 13 cycles for the sets in flight and then reads for 5) just as a window of
  odd-entry sets begins. The monitor found at most 7 busy cycles in a row and
  ``info_wait`` at most 7 in all 11 runs, on the old cases and on the new ones, because
  entries are allocated in order and their parities alternate. Where such a stretch does
  occur, the W4 write goes a few cycles later, and with it the next descriptor's
  ``desc_ready``. The interface lists what ``desc_ready`` needs and limits the
  intake to one descriptor every five cycles, but gives no cycle in which it must rise, so
  no bench written from it can tell the two apart. A burst of odd entries would still
  cover the unit's hold-back branch (``top_covariance.sv:667``), which no run reaches. We
  tried one in a copy of ``exhaust`` whose odd entries end a chunk after the even ones: it
  reached 9 busy cycles, because odd entries then sit in every other slot and their sets
  come at half the rate. A burst that fills consecutive slots with odd entries needs slots
  and entries freed in different orders, and we have not built it.

SF12
====

``tests/run_bench.sh --long +test=sf12`` at 27c8948 (RTL unchanged since 59e02e5), with
``BUILD=/var/cache/aoa/hb/sf12``, passed::

    summary: 4 results, 0 late, 0 flagged, 4 times checked, worst time error 1.00 ticks, 1028 APB accesses, longest wait 4
    BENCH PASS
    - Verilator: $finish at 33ms; walltime 367.734 s; speed 89.287 us/s
    - Verilator: cpu 367.607 s on 1 threads; allocated 9 MB

The case is 4108 chunks long, and the run stopped after 33 ms of simulated time, about
4.2 million core cycles. It took 368 s of CPU, and 6 min 56 s with the build.

Open
====

- The bench still takes 59 to 70 s on this machine, against the 40 s that the command
  asks for.
  Of that, about 6 s is the lead of ``low_bits`` and 9 s is ``exhaust``, whose 223 results
  pass through the search one after another.
- gatesim was not run with the new runs. They are shorter, but the lead of ``low_bits``
  still runs about a million time-base edges in each netlist simulation.
- ``tests/test_model.py::test_committed_partition_case_matches_generator`` fails before and
  after this change, because ``tests/cases/part_held`` holds no ``samples.hex``.
