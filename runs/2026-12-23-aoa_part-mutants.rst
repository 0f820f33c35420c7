======================
aoa_part mutant check
======================

The partition's whole sign-off run at a13ce27 passed the mutant check with 26 of 30
mutants caught over all modules and 19 of 20 in control logic. The partition has no bench
of its own there: the top's bench tests it as ``dut.u_part0`` to ``dut.u_part3``. Three of
the five survivors change the partition's ports only under inputs that the top never gives
it, and two cannot change any port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Outcome
   * - 1
     - tracker, ``active[72]`` read as 1 in its own update
     - equivalent, see below
   * - 15
     - lane 1, bit 17 of ``peak_step`` stuck at 0
     - caught by ``part_held``
   * - 20
     - tracker, ``running[38]`` held at 1 by any other slot's event
     - caught by ``part_held``
   * - 27
     - snapshot FIFO, bit 2 of the occupancy stuck at 1 in the room compare
     - caught by ``part_held``
   * - 90 (control)
     - tracker, every descriptor read loads every lane's ``lane_start_running``
     - equivalent, see below

Why the top's bench misses the three:

- 27 takes the FIFO's room away at 249 to 251 words, so the 85th of 85 waiting snapshots
  is dropped. The top's join takes a set every 8 cycles at worst and never holds the link,
  so in every top run the FIFO stays near empty.
- 20 matters only where a slot is read while not yet running: a late open that joins a
  symbol midway (its accumulators must start from zero) or whose range has passed (it must
  send one empty last snapshot), and an SF12 packet of 256 symbols, whose offset before
  the begin chunk falls inside its range. The top's begin margin of two chunks never lets
  an open arrive late.
- 15 reaches the table index only at SF11 and SF12, because the phase is taken modulo
  2^(7+SF). The first snapshot of such a slot comes at least 2,048 chunks (2.1 million
  cycles) after its open, far beyond a short run.

The partition bench gained the case ``part_held`` (tests/cases/part_held, from
tests/unit/part/part_cases.py), which sign-off runs as the partition's extra bench. 85 SF5
slots end in chunk 33 while ``snap_ready`` is held low from chunk 34 to 36. Then two late
opens are offered as chunk 37 begins: slot 38 (lane 2), whose one-symbol range ended in
chunk 34, and slot 85 (lane 1) at SF11, which joins its symbol at chunk-in-symbol 2045. The
expected words come from the reference model, with the late slots starting from zero
accumulators in chunk 36 and slot 38 giving one empty snapshot with last and late set.
The run takes 0.1 s of CPU. Each mutant fails it with the same first line, both applied to
a copy of the RTL and as drawn by the sign-off command::

    15  snapshot word 258 (word 0 of a snapshot) is 03000955, expected 07000955
    20  snapshot word 255 (word 0 of a snapshot) is 07000955, expected 03000726
    27  snapshot word 252 (word 0 of a snapshot) is 03000726, expected 1100b854

The bench also counted a chunk tick before the reset had acted from an all-ones start, so
it offered every open one chunk early. Its on-time cases did not notice, but the late opens
did. It now counts ticks only out of reset.

Why the other two cannot change a port, with the sample cadence that the interface
specification requires:

- 1 differs only when a run event names slot 72 while the slot is inactive. A run event
  needs the slot's descriptor read five cycles earlier, which is issued only for an active
  slot, and only the slot's own write-back can clear it in between. The finish unit writes
  back the slot that a lane started two turns before, and lane 0's turn two positions
  before slot 72 belongs to slot 66.
- 90 makes lane L's ``lane_start_running`` follow the descriptor reads of the other lanes
  too. Lane L loads it three cycles after its own read, and the next read of any lane comes
  six cycles after that one. At LANES = 3 frame cycle 18 has no read, and the last read of
  a window (cycle 948) is long past when the next window restarts the frame.

Both arguments were tested with two assertions in a copy of the unchanged RTL: a run event
always names an active slot, and a ``lane_start_running`` loaded at every read equals the
real one whenever its lane loads it. Neither fired in the ten runs of the top's
bench (7 to 221 run events per partition) or in the partition cases short, raise, full and
held.

The rerun (``--only bench,coverage,mutants -j 3``, 646 s for the mutants) drew the same
mutants::

    PASS  mutants      2 of 2 items passed, 646 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 1 (all): rtl/part_tracker.sv:364: u_tracker.active[72] stuck at 1 ...
            note: survivor 90 (control): rtl/part_tracker.sv:441: 'state_lane == 2'(lane)' stuck at 1 ...

The bench CPU below is the sum over design.json's ten runs of the top's bench, three at a
time on a shared machine, and the partition run beside it. The top's bench is unchanged,
and its binary was the same in both measurements, so the 10 s between them is the
machine's load.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs
     - Bench CPU
     - All draw caught
     - Control draw caught
     - Branch coverage
   * - before
     - 9 of the top's bench
     - 81 s
     - 26 of 30
     - 19 of 20
     - 97.2%
   * - after
     - 9, and ``part_held``
     - 91 s, and 0.1 s
     - 29 of 30
     - 19 of 20
     - 97.9%

Still open: at a release only the design's own bench counts, so the partition's release
figure stays at 26 of 30 (bar 85%) and 19 of 20. The sign-off command did not prove 1 and
90 within its time, so they stay on its list of survivors.
