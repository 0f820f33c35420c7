====================================
2026-12-25: aoa_top mutant survivors
====================================

Sign-off's mutant check on aoa_top at abf54f9 caught 25 of the 30 mutants drawn over all
modules (83.3%, against a bar of 85%). The control draw passed. Of the five survivors, 23
and 30 change no port (see the mutant record of 2026-12-22). This record covers the other
three and the two bench changes that catch 10 and 22.

Survivors
=========

- 10, ``u_join.stage_size_q[8]`` stuck at 0. This is bit 8 of antenna 0's \|Q\| in the
  join's stage register, and it feeds only the peak magnitude sum m_peak. A smaller m_peak
  raises the time fraction by one step (1/128 chunk, 2 ticks at 256 ticks a chunk) where
  the step lies close enough. In the bench runs that moved workload tag 63, manifold tag 7
  and timebase tag 4 by 2 ticks, and all three stayed inside the 3-tick time tolerance.
- 22, the clock gate of ``u_part3.u_sample_in.g_odd_entry[6]`` held closed. That entry of
  partition 3's odd ring is never written, so on antenna 3 channel 13 keeps the start
  value of the entry (I = Q = -1 in sign-off's runs) in place of every sample of an even
  pass, which is half of its samples. By the lane arithmetic the peak bin of antenna 3
  should then keep its phase and come out about half as large. The eigenvector's antenna 3 component shrinks by the same
  factor, and no packet on channel 13 had rows close enough for that to change its angle.
  Its fractions did not change either.
- 28, ``u_part2.u_tracker.snap_write_first`` inverted. The snapshot FIFO then takes the
  room decision on the second and third word of a snapshot instead of the first. That only
  differs with fewer than three words free. The interface (collision outcomes, full
  snapshot FIFO) rules this out at the top, where the FIFO stays below 40 of its 85
  places, so no run within the specification can show it. The partition's own bench
  reaches a full FIFO behind a low ``snap_ready``.

New checks
==========

- Nominal-ratio line (``tb/aoa_harness.sv``, every run). Until the first window ends the
  conversion is T_anchor + 2 A with no rounding, so time - 2 a128 is the same for every
  result converted from one anchor. The bench holds each result to the first one of its
  session, as long as no CTRL write or time-base reset could have moved the anchor. The
  3-tick tolerance check is kept as it was. The line covers 470 results in six runs
  (workload 140, exhaust 221, manifold 44, core_reset 30, random 22, begin_edge 13).
- Antenna 3 weight (``low_bits``). Tag 8 is an SF5 packet on channel 13 that starts in
  chunk 48, after tag 1 has left the channel. Row 230 is aligned with its exact
  eigenvector, and row 231 leaves antenna 3 out and is scaled to 95% of row 230's score.
  The generator asserts that the exact result takes row 230 and that the same eigenvector
  with antenna 3 at 80% takes row 231. The run grows from 48 to 87 chunks.

Results
=======

Each mutant was run by building the bench against sign-off's mutated design of this draw
(its ``mutated.v`` and the unmutated top in place of ``rtl/aoa_top.sv``, as its
``bench0/build.log.cmd`` gives) and selecting it with ``+signoff_mutant=N``:

.. code-block:: text

   manifold:  tag 7: time 6488 is 2 ticks off the nominal-ratio line of tag 1 (a128 3231)
   workload:  tag 63: time 7290 is 2 ticks off the nominal-ratio line of tag 1 (a128 3632)
   low_bits:  tag 8: angle 231, expected 230

The same build with no mutant selected passes all twelve runs, and so do
``tests/run_bench.sh --verilator``, ``tests/run_bench.sh`` and the partition bench's
``low_bits`` run on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 10
     - survived
     - caught by ``workload`` and ``manifold``
   * - 22
     - survived
     - caught by ``low_bits``
   * - 28
     - survived
     - survives, outside the specification at the top
   * - 23, 30
     - survived
     - survive, no port changes

Sign-off's mutant check, run again on the branch with ``-j 4 --only mutants`` (1671 s),
now catches 27 of 30 in the draw over all modules and 18 of 20 in the control draw:

.. code-block:: text

   10,all,caught,test=manifold,"rtl/top_snapshot_join.sv:189: u_join.stage_size_q[8] stuck at 0 ...
   22,all,caught,test=low_bits,rtl/lib_clock_gate.sv:9: ... u_part3.u_sample_in.g_odd_entry[6].u_gate.u_cell
   fail pending/*: nothing fails under the pending row aoa_top:mutants: remove the row

The pending row of the mutant check was removed.

Bench time
==========

Only ``low_bits`` simulates longer, by 0.35 ms (39 chunks), and the line check costs
nothing measurable. The machine ran at a load average of 12 to 14, so CPU times are loose.
The twelve runs, four at a time, took 183 s of CPU before and 203 s after, while runs with
no change differed by up to 30% between the two sets. Alternate single runs of
``low_bits`` took 34.4 s and 35.6 s before, 36.0 s and 36.6 s after. On an idle machine
that is about 0.4 s more, on top of the 96 s the bench took before.

Not checked
===========

Gate-level runs, coverage and the long runs (``sf12``, ``far_start``) were not run with
the new check and case. The control survivors 90 and 91 were not tried.
