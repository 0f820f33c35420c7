=====================================================
2026-12-25: top bench cases for four faults at ports
=====================================================

We added a test to the top bench for each of four faults seen at the ports of the release
1.3 RTL. Each is written from the specification and the interface, fails on the RTL as it
stands, and should pass once the RTL is mended. The bench already had its twelve runs, the
most that sign-off takes, so every test joins an existing run.

Tests
=====

- Far starts (``begin_edge``). In chunk 1, before the edge packets, the run takes seven SF5
  one-symbol descriptors whose start lies 30,000 (a control), 32,800, 40,000, 65,526,
  65,541, 100,000 and 300,000 chunks ahead. All of them are inside the begin rule's 2^19.
  Up to chunk 46 none may give a result, and ERRORS must read 0. Their own chunks lie
  beyond the run, so their full results are checked in the long run ``+test=far_start``
  alone (below).
- Silent antenna (``begin_edge``). Seven noise-free SF5 packets at amplitude 1500 carry the
  steering vector of one manifold row each, with one antenna held at exactly 0: antenna 0
  in four of them (rows 17, 83, 150 and 222), and antennas 1, 2 and 3 in the controls
  (rows 40, 120 and 200). The bench requires weak = 0 and the packet's own row
  (``bearings.txt``) as properties. The model with its present start vector still writes
  weak = 1 for the four into ``expected.txt``, and the bench does not use those two fields
  for them. A start vector with all four components equal reaches the right rows in the
  model, so the property holds for a mended algorithm.
- Dropped MAN_HI write (``core_reset +seed=1``). In the second session, with the search
  busy from chunk 37, word 72 is written again with its own data until a sweep holds the
  write, then MAN_ADDR and MAN_LO are written again and MAN_HI with ~h1, and
  ``apb_presetn`` is low for 4 APB periods 42 APB cycles into that access. MAN_ADDR must
  read 72, MAN_LO and MAN_HI the first write's data, and the packet that ends last (row 36,
  word 72) must keep its angle.
- CTRL and the anchor (``timebase``). After its case the run resets the core, runs the time
  base at 31,344 ps (0.3% slow) and sends the two packets of the new ``anchor`` case. CTRL
  is written every 8 chunks from chunk 2, with 0x0000_0401 until the first packet (start
  5) is reported and then alternating w = 5 and w = 4 until the second (start 40). Both
  have peak bin 1, so the arrival lies 31 chunks after the start. A stamp passes if it is
  the conversion from an anchor at most W chunks old (16, and 32 once w = 5 has been
  written) with the nominal ratio within 3 ticks, or with a measured ratio within 3 ticks
  plus 1.25/16 tick for each chunk between anchor and arrival.

Results on the RTL as it stands
===============================

All four tests fail there, in runs of ``tests/run_bench.sh --verilator`` and in sign-off's
bench check. The controls pass. From the logs:

.. code-block:: text

   tag 32513, taken in chunk 1 to start 32800 chunks after chunk 1, reported in chunk 2: 0600802118137f01
   tag 32515, taken in chunk 1 to start 65526 chunks after chunk 1, reported in chunk 23: 0200fff798387f03
   tag 32516, taken in chunk 1 to start 65541 chunks after chunk 1, reported in chunk 39: 0001000698eb7f04
   ERRORS in chunk 46 with the far starts pending reads 00050000, expected 00000000 under mask ffffffff
   tag 21 (antenna mask 1 silent): weak 1 and angle 19, expected weak 0 and row 17
   MAN_HI after the dropped write reads e186076d, expected 1e79f892 under mask ffffffff
   tag 101: time 21973 fits no anchor from chunk 20 on (W = 16); nearest chunk 20, 11.0 ticks outside, while chunk 0 with the nominal ratio is -1.0 ticks off
   tag 102: time 30967 fits no anchor from chunk 39 on (W = 32); nearest chunk 39, 25.0 ticks outside, while chunk 0 with the nominal ratio is -1.0 ticks off

The starts 40,000, 100,000 and 300,000 fail like 32,800, all four with link_flag and weak
set. The five link errors are theirs and that of 65,526.

Two checks were also seen to fail on a bad input that the RTL does not give. With the APB
reset left out of the trial, so that the second MAN_HI write is done, the run fails on
MAN_ADDR (73), on MAN_HI and on the angle of the last packet (``tag 30: angle 35, expected
36``). With a single CTRL write in the anchor session, so that its windows complete, both
stamps fit (21945 and 30913, where chunk 0 would give 29 and 55 ticks more), which shows
that the anchor check passes a correct conversion.

The three runs stand in the pending list until the RTL is mended.

Bench time
==========

Sign-off's bench check (``signoff run signoff/aoa_top.toml --only design,bench -j 4``),
before at 30c818d (in a clone) and after at 080d2a0, back to back at 12:45 on a machine
shared with other work:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Simulated before, us
     - Simulated after, us
     - CPU before, s
     - CPU after, s
   * - ``begin_edge``
     - 341
     - 369
     - 2.8
     - 3.0
   * - ``core_reset +seed=1``
     - 456
     - 456
     - 3.5
     - 4.1
   * - ``timebase``
     - 397
     - 986
     - 3.4
     - 8.0
   * - other nine runs
     - 16,434
     - 16,434
     - 75.0
     - 79.5
   * - total
     - 17,628
     - 18,245
     - 84.6
     - 94.7

The command's note read ``the runs took 85 s in all`` before and 95 s after. An earlier
pair, at 12:03 and 12:25 with the machine busier, read 129 s and 139 s. The added
simulation is 617 us, or 79,000 core cycles, about 5 s at the bench's rate. The nine
unchanged runs moved by 4.5 s between the two measurements, which is the machine's noise.
Nearly all of the added time is the anchor session. An anchor that is too old shows in a
stamp only through the ratio error, about 0.77 tick a chunk here, and each packet takes
its 33 chunks. The bench stays far over the 40 s that the command asks for.

Far starts in full
==================

``+test=far_start`` (``tests/run_bench.sh --long``, not among the design file's runs)
takes every far-start descriptor when its start lies its offset ahead, so that all seven
packets begin in chunk 300,001. Between the descriptors it feeds channel 0 alone on every
cycle, which advances the chunk count every 8 cycles and runs no lane window, and four
chunks before the packets it returns to the normal cadence. The results are compared with
the model in full, time aside, since the fast chunks give a ratio of about 2 ticks a chunk.
The run takes about 2.4 million core cycles, 223 s of CPU in Verilator.

With every offset divided by 100 (3,000 down to 300, all below 2^15) the run passes on the
RTL as it stands, with all seven results equal to the model's in chunks 3034 and 3035. The
full run fails there. The control matches the model in chunk 300,034, the 65,541 start
never reports, and the other five come back in the first windows after the fast chunks:

.. code-block:: text

   MISMATCH at 18768402.344 ns, cycle 2402355: tag 201: link flag 1, expected 0
   MISMATCH at 18768402.344 ns, cycle 2402355: tag 201: weak 1, expected 0
   MISMATCH at 18768402.344 ns, cycle 2402355: tag 201: angle 19, expected 42
   MISMATCH at 18768402.344 ns, cycle 2402355: tag 201 reported in chunk 299998, before its last chunk 300032 had passed
   tag 207, sent 30000 chunks ahead of its start, reported in chunk 300034

The first such run had to be stopped by hand, because it waited for the missing result
until a watchdog set for 300,000 chunks of 1024 cycles. The run now sets a watchdog 64
chunks after the fast chunks end, and at 080d2a0 it ends there with 22 mismatches.

Not checked
===========

- The far starts' full results in sign-off, and the control's anywhere but the long run.
- The silent-antenna packets against the model's full results, until the model's start
  vector is mended. ``python3 model/gen_cases.py begin_edge`` must then be run again, and
  its weak and angle fields will agree with ``bearings.txt``.
- An anchor held back while the ratio is already measured, because the stamp then hardly
  depends on the anchor's age. The anchor session starts from a core reset so that the
  ratio is nominal until a window completes.
- The top's surviving mutants and its coverage, since both checks need every run to pass.
  Sign-off's coverage check then ends in an error, which the pending list holds open.
