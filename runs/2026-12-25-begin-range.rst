===================================================
2026-12-25: begin chunks far ahead of the open
===================================================

A descriptor whose start lay 2^15 or more chunks ahead of c_now was tracked at the wrong
chunks. The slot-open message carried begin[15:0], and the partition extended it as a
signed 16-bit distance from the chunk it was receiving. A begin chunk 2^15 to 2^16 - 1
ahead read as a late open, and one 2^16 + d ahead read as d ahead, while the intake takes
starts up to 2^19 chunks away. The packet was then reported with link_flag = 1, or from
samples 65,536 chunks too early.

The same range had a second, smaller fault in the intake. It formed
signed20(start - (c_now + 2)), so a start 2^19 - 1 chunks behind c_now wrapped to
2^19 - 1 ahead. The model's intake had the same rule, and its partition view
(``extend_begin``) the same 16-bit limit.

Fix
===

- The message carries the whole begin chunk at [62:43]. To keep the 64-bit link, and so
  every port of both levels, SF and the peak bin share the 13-bit field N + b at [34:22].
  The partition takes SF from its highest set bit, which costs a few gates in front of the
  state word register.
- The partition marks an open late when signed20(begin - cur) < 0. This replaces a 16-bit
  subtraction followed by a 20-bit addition, so the open intake got shorter.
- The intake forms signed20(start - c_now) - 2 in 21 bits, so every start from 2^19 chunks
  behind to 2^19 - 1 ahead follows the begin rule.
- The model, the descriptor and partition unit benches, the part_opens.hex files of every
  case and the partition's list of unread inputs (now only ``open_data[63]``) follow the
  format.

Unit benches
============

The partition unit bench got a case ``far`` with opens 32,800, 65,541, 65,526 and
2^19 - 1 chunks ahead of the chunk in which they are offered, beside a near one. The bench
moves the partition's chunk count three times by even counts, so each far slot meets its
begin chunk within 200 chunks of stream. Before the fix::

    ERROR: snapshot word 0 (word 0 of a snapshot) is 03000201, expected 11000100
    ERROR: snapshot word 3 (word 0 of a snapshot) is 03000403, expected 11000201
    ERROR: snapshot word 6 (word 0 of a snapshot) is 03000504, expected 0d000403
    ERROR: rtl/part_lane.sv:734: running slot outside its symbols
    12 snapshot words, 5 opens, 200 chunks
    BENCH FAIL: 13 errors

Slot 1 (32,800 ahead) sent an empty late snapshot at once, slots 3 and 4 were tracked as
late opens, and slot 2 (65,541 ahead) was tracked from chunk 8 and was still running when
the count moved.

The descriptor unit bench now checks the new format, starts from 2^19 behind to 2^19 - 1
ahead, and two descriptors taken in the last cycle of a chunk. That last check confirms that
c_now is the desc_chunk value in the cycle of the transfer, as the interface now states.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Before
     - After
   * - Partition unit case ``far``
     - fail, 13 errors
     - pass, 15 words
   * - Partition unit cases short, held, raise, full
     - pass
     - pass
   * - Descriptor unit bench, RTL with begin[15:0] in the message
     - fail, 16 errors from the start 65,541 ahead
     - pass, 573 opens, 68 late
   * - Descriptor unit bench, intake rule signed20(start - (c_now + 2))
     - fail, 280 errors from the start 2^19 - 1 behind
     - pass
   * - Descriptor unit bench, late rule reading chunk_now a cycle after the transfer
     - fail, 34 errors from the first descriptor at a chunk edge
     - pass
   * - ``make model``
     - 60 passed
     - 60 passed
   * - Synthesis at the slow corner, partition and top cells
     - 33,579 and 81,620
     - 33,509 and 81,575
   * - Open intake to the state word register, OpenSTA on the synthesized partition with
       ideal clocks
     - arrives at 3.79 ns
     - arrives at 2.95 ns

After the fix the top bench passes 12 of 12 runs in the simulator and in Verilator, the
partition bench 12 of 12 in both, the relay test and the LANES 1 and 4 simulations pass,
and ``signoff run --only lock,design,bench`` passes both levels (partition 15 of 15 bench
items, top 17 of 17). The model regenerates every top case unchanged.

Not checked
===========

- No layout was run. The partition's reset recovery margin (+0.05 ns at the slow corner
  in 1.3) and the hand-off views and fingerprints are not renewed.
- Coverage, mutants, gate-level runs, equivalence, scan and the four-state reset run were
  not run.
- The far case moves the partition's count with the bench. No run streams 32,800 chunks.
  The top's own case for these starts is separate.
- A partition whose count is behind the top's (antennas started apart) reads an open close
  to 2^19 - 1 chunks ahead as late. The top never sends such an open to partitions that
  count together.
