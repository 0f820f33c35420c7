====================
aoa_top interface
====================

This document gives what is seen at the ports and registers of ``aoa_top`` and
``aoa_part``, fully enough to verify the block from. The arithmetic behind the results is in
the specification. Every valid/ready pair transfers on a rising edge of its clock when
both are high, and the sender holds valid and data stable until the transfer. Budgets are
external delays in ns against the port's clock, and a shared value means input and output.


Ports of aoa_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 8 10 12 37

   * - Name
     - Dir
     - Width
     - Clock
     - Side
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 7.8125 ns period
     - core clock, 128 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - 20 ns period
     - APB clock
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     -
     - APB reset, active low
   * - ``tbase_clk``
     - in
     - 1
     -
     - north
     - 31.25 ns period
     - time-base clock, 32 MHz
   * - ``tbase_rst_n``
     - in
     - 1
     - async
     - north
     -
     - time-base reset, active low
   * - ``smpN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - south, below ``u_partN``
     - 1.0 min, 5.1 max
     - a sample of antenna N is present, on every second cycle
   * - ``smpN_chan[5:0]``
     - in
     - 6
     - core
     - south
     - 1.0 min, 5.1 max
     - channel of the sample, 0 to 63 in turn
   * - ``smpN_i[11:0]``, ``smpN_q[11:0]``
     - in
     - 12 each
     - core
     - south
     - 1.0 min, 5.1 max
     - sample, signed two's complement
   * - ``desc_valid``, ``desc_data[63:0]``
     - in
     - 1, 64
     - core
     - west
     - 3.52
     - descriptor
   * - ``desc_ready``
     - out
     - 1
     - core
     - west
     - 3.52
     - descriptor taken
   * - ``desc_chunk[19:0]``
     - out
     - 20
     - core
     - west
     - 3.52
     - current chunk number, registered, 0 before started
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - 1, 64
     - core
     - north
     - 3.91
     - result at the head of the result ring
   * - ``res_ready``
     - in
     - 1
     - core
     - north
     - 3.91
     - takes the result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - north
     - 8.0
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - apb
     - north
     - 8.0
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - apb
     - north
     - 8.0
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - apb
     - north
     - 8.0
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb
     - north
     - 8.0
     - end of access, error
   * - ``tbase_sync``
     - in
     - 1
     - tbase
     - north
     - 12.5
     - its rising edge captures the time-base count
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - all
     - north
     - shift only
     - scan shift enable, scan mode (0 in functional operation)
   * - ``scan_in[59:0]``
     - in
     - 60
     - all
     - north
     - shift only
     - chain inputs: [11N+10:11N] to ``u_partN``, [57:44] top core, [58] APB, [59] time base
   * - ``scan_out[59:0]``
     - out
     - 60
     - all
     - north
     - shift only
     - chain outputs in the same order

Parameters ``OPEN_RELAYS0`` to ``OPEN_RELAYS3`` and ``SNAP_RELAYS0`` to ``SNAP_RELAYS3``
(0 to 3, default 1) set the relay stations on each partition's open and snapshot link.
Results do not depend on them. The delivered block uses the defaults.

The sample ports have no ready. Each carries channels 0, 1, ..., 63 in turn with exactly
one valid sample on every second core cycle, and all four antennas present a sample on
the same cycle. The block relies on this and does not check it.


Ports of aoa_part
=================

The partition's sample pins are on its south edge and all other pins on the north edge, in
its east column. Every output comes from a register, and every input except the samples
goes to a register first.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Name
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - registered reset from the top, asserted asynchronously, released synchronously
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable, scan mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - 11 each
     - scan chains (stitched in the layout, ``scan_out`` tied 0 in the RTL)
   * - ``smp_valid``, ``smp_chan[5:0]``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - 31
     - samples, south edge, registered at once
   * - ``open_valid``, ``open_data[63:0]`` / ``open_ready``
     - in / out
     - 65 / 1
     - slot-open link
   * - ``snap_valid``, ``snap_data[31:0]`` / ``snap_ready``
     - out / in
     - 33 / 1
     - snapshot link, 3 words a snapshot
   * - ``chunk_tick``
     - out
     - 1
     - one-cycle pulse, two cycles after the first channel-0 sample of a chunk is on
       ``smp_*``

``open_ready`` is high at most every other cycle, and it stays low from a transfer until
that open is written to the state RAM.


Message formats
===============

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``desc_data``
     - Field
   * - [5:0]
     - channel
   * - [8:6]
     - sf_code = SF - 5 (SF 5 to 12)
   * - [28:9]
     - start chunk, the chunk in which the packet's first symbol begins
   * - [40:29]
     - peak bin b, taken modulo N = 2^SF at intake
   * - [48:41]
     - symbol count - 1 (1 to 256 symbols)
   * - [63:49]
     - tag

Slot-open message
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``open_data``
     - Field
   * - [7:0]
     - slot
   * - [15:8]
     - entry
   * - [21:16]
     - channel
   * - [34:22]
     - N + b, with N = 2^SF and the peak bin b (already below N)
   * - [42:35]
     - symbols to track - 1
   * - [62:43]
     - begin chunk
   * - [63]
     - 0

SF and the peak bin share one field, so that the whole begin chunk fits in the 64 bits. The
partition takes SF from the highest set bit of N + b and b from the bits below it.

The partition compares the begin chunk with the chunk it is receiving when it takes the
open, as signed 20-bit numbers. An open is late when its begin chunk lies before that
chunk, that is, once the chunk after the begin chunk has started to arrive. Every snapshot
of a late slot carries late = 1. An open whose begin chunk is the chunk being received, or
up to 2^19 - 1 chunks after it, is on time.

Snapshot
--------

A snapshot is three words on ``snap_data``, in this order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Fields
   * - 0, header
     - [7:0] slot, [15:8] entry, [23:16] symbol index (0 = first tracked symbol), [24]
       last, [25] late, [29:26] exp (0 to 12), [31:30] 0
   * - 1, peak
     - [15:0] I, [31:16] Q, signed
   * - 2, neighbors
     - [15:0] magnitude of bin b-1, [31:16] magnitude of bin b+1, unsigned

Result
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``res_data``
     - Field
   * - [14:0]
     - tag
   * - [15]
     - late: the packet would end before its begin chunk. All other bits are 0.
   * - [23:16]
     - angle index 0 to 255, the manifold row with the largest response
   * - [55:24]
     - arrival time in time-base ticks
   * - [56]
     - time_flag: no anchor yet, a time-base reset seen and no new anchor yet at the
       conversion, or arrival before the last time-base re-anchor. The time field is then
       converted from the anchor and ratio held at the conversion, which are chunk 0,
       time 0 and the nominal ratio before the first anchor.
   * - [57]
     - link_flag: a late open in some partition (a header's late bit)
   * - [58]
     - weak: the power iteration met an all-zero product, which a covariance gives only
       when all its terms are zero. One to three silent antennas do not set it.
   * - [63:59]
     - 0

Every descriptor that is taken gives exactly one result, an error result if it is late
and a full result otherwise. The order of results is free, and they are matched by tag.

c_now is the desc_chunk value in the cycle of the transfer. The begin chunk is the first
symbol boundary start + k N (k >= 0) at or after c_now + 2, with start - c_now taken as a
signed 20-bit number, so the start chunk must lie less than 2^19 chunks from c_now. The
descriptor is late when k > symbol count - 1, that is, when its last symbol begins before
c_now + 2. The intake takes at most one descriptor every five cycles, and ``desc_ready`` is
registered.


Registers
=========

The registers are 32 bits wide at byte addresses on ``apb_paddr``, and ``apb_paddr[1:0]``
is ignored. They live in the core domain, except the APB side of the handshake.

.. list-table::
   :header-rows: 1
   :widths: 9 17 17 57

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0xA0A1, [15:8] LANES, [7:0] SLOTS
   * - 0x004
     - CTRL
     - RW
     - [0] enable (reset 1), [12:8] window log2 w (reset 16). A write below 4 stores 4,
       and above 16 stores 16. A write that changes the stored w restarts the ratio
       window, and a write that stores the same w does not.
   * - 0x008
     - STATUS
     - RO
     - [0] started, [1] ratio valid, [2] time base re-anchored since core reset, [15:8]
       results queued (0 to 96)
   * - 0x00C
     - ERRORS
     - RO, a write clears per count
     - [15:0] late descriptors, [31:16] link errors (snapshot sets with a late bit, header
       mismatches). Both saturate at 0xFFFF. From release 1.2 a write clears [15:0] when
       its bit 0 is 1 and [31:16] when its bit 16 is 1, and nothing when both are 0; its
       other bits are ignored. In release 1.1 any write clears both.
   * - 0x010
     - MAN_ADDR
     - RW
     - [8:0] manifold word address
   * - 0x014
     - MAN_LO
     - RW
     - bits [31:0] of the next manifold word
   * - 0x018
     - MAN_HI
     - RW
     - bits [63:32]. A write stores ``{MAN_HI, MAN_LO}`` at MAN_ADDR and increments
       MAN_ADDR modulo 512. The access completes once the word is written. A read returns
       the high half of the last word written.
   * - 0x01C
     - CHUNK
     - RO
     - [19:0] current chunk (``chunk_now``)
   * - 0x020
     - RATIO
     - RO
     - [24:0] ticks per chunk, Q9.16
   * - 0x024
     - TBASE_CAPTURE
     - RO
     - time-base count captured at the last ``tbase_sync`` rising edge
   * - 0x028
     - TBASE_CAPTURES
     - RO
     - [7:0] number of captures, modulo 256
   * - other
     -
     -
     - read 0, a write is ignored, no error

Unused bits read 0. A write to a read-only register is ignored, except ERRORS, whose
counts a write clears by bits 0 and 16 of its data (release 1.2; in 1.1 any write clears
both).

Every access crosses into the core domain by a four-phase handshake, so an access has
wait states that depend on the phases of the two clocks. The next access starts only once
the handshake is idle again, up to 120 ns after ``apb_pready``. ``apb_pready`` is high for
one cycle per access, and a write returns ``apb_prdata`` = 0. An access while the core is
in reset, as seen in the APB domain, ends in its first access cycle with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0. An access in flight when the APB domain sees
the core enter reset ends the same way, and a write in it may or may not have been done.
Every other access ends with ``apb_pslverr`` = 0.

The manifold is loaded by writing MAN_ADDR once and then MAN_LO and MAN_HI for each word.
Row a is word 2a ``{ant1.Q, ant1.I, ant0.Q, ant0.I}`` and word 2a+1
``{ant3.Q, ant3.I, ant2.Q, ant2.I}``, 16-bit signed fields from bit 0 up. The manifold RAM
is not cleared by any reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Chunk RAM, pairing-store writes and lane reads
     - Never meet. Each cycle of the 24-cycle frame has one owner, and the lanes read bank
       c mod 2 during the window of chunk c while every write goes to the other bank. The
       RTL asserts that no cycle has two accesses.
   * - State RAM, lane reads and writes and open writes
     - Never meet. The open write has its own cycle of the frame. The slot being opened is
       inactive, because its last snapshot deactivated it before the top could free it.
   * - An open during a lane window
     - An on-time open never changes the running window, because its begin chunk lies at
       or after the chunk being received, while the window works on an earlier chunk. Its
       snapshots do not depend on the cycle it arrives. A late open is processed for the
       chunks of its range that are still ahead, every snapshot carries late = 1, and the
       result has link_flag = 1. Its angle and time are not specified.
   * - Open fork, one descriptor after another
     - The next descriptor is taken only after all four links took the previous open.
   * - Covariance RAMs, set updates, W4 writes at open and eigen reads
     - Never meet on one entry. W4 is written when the entry is allocated, before any set
       for it can arrive (at least one chunk later), and the eigen engine reads an entry
       only after its last update put it in the ended list. The order among different
       entries is free.
   * - Manifold RAM, an APB write during a sweep
     - The write waits until the sweep ends and is done before the next sweep starts, so
       every sweep sees one manifold. ``apb_pready`` stays low meanwhile, for at most one
       sweep (about 530 core cycles) plus the handshake. A packet scored in a sweep that
       ended before the write uses the old row values, and one scored in a later sweep the
       new ones.
   * - Result RAM, ring writes, ended appends and pops, result reads
     - Nothing is lost. The RAM takes one access a cycle, appends first, then ring writes,
       then reads. A search result and an error result that are ready in the same cycle
       are both written, the error result first.
   * - Full result ring
     - The search holds its results and starts no sweep, then the eigen engine holds. The
       join and the covariance unit do not wait for it, and ended entries go on into the
       ended list. Entries stay busy, and ``desc_ready`` is low while the ring is full, so
       descriptors wait. When ``res_ready`` rises every held result leaves once.
   * - Full snapshot FIFO
     - Cannot happen. A slot gives at most one snapshot per window and its next one at
       least 32 windows later (SF 5), so a window brings at most SLOTS snapshots, at most
       one per 24 / LANES cycles. The top takes a set every 8 cycles at worst, last sets
       included, and does not wait for the result ring. That keeps the FIFO near empty at
       LANES = 3 and below 40 of its 85 places at LANES = 4. The RTL asserts that it
       never overflows.
   * - Descriptor with no free slot or entry, a full result ring, CTRL.enable = 0, or
       before started
     - ``desc_ready`` is low and the descriptor waits. It may be late by the time it is
       taken.
   * - Late descriptor (it would end before its begin chunk)
     - An error result ``{tag, late = 1}`` with all other bits 0, ERRORS[15:0] increments,
       and nothing is allocated.
   * - Header mismatch at the join
     - All four snapshots are dropped and ERRORS[31:16] increments. The packet's
       covariance misses that symbol. If the dropped set was its last, the packet gives no
       result and its slot and entry stay taken until a core reset.
   * - Packets that end in the same chunk
     - The order of their results is free. They are matched by tag.
   * - Two register accesses, or an APB write and the core's own update of one register
     - Never meet. The slave serves one access at a time, and MAN_ADDR advances after a
       manifold write before that access completes. ERRORS is the one register that the
       core also changes, below.
   * - An ERRORS write and a count in the same core cycle
     - The clear acts first and the event is then counted: a count that the write clears
       and that has an event in that cycle reads 1, and one that it clears without an
       event reads 0. A count that the write does not clear (its bit is 0) counts the
       event as in any other cycle, up to 0xFFFF. In release 1.1 every write clears both
       counts.
   * - A CTRL.window write
     - A write that changes w restarts the window at the next chunk tick, and that tick
       also becomes the anchor. The ratio keeps its value until a window of the new length
       completes without a restart. A CTRL write that leaves the window field unchanged
       (after the limits of 4 and 16) does not restart the window.
   * - ``tbase_sync`` edges close together
     - Edges at least 16 ``tbase_clk`` cycles (500 ns) apart are each captured and
       counted. Of closer edges some may be missed, and TBASE_CAPTURES counts those taken.
   * - A read of TBASE_CAPTURE or TBASE_CAPTURES during a capture
     - Value and count change in the same core cycle, and a read returns the old or the
       new one. TBASE_CAPTURES read before and after tells whether a pair is consistent.


Resets
======

Each reset asserts asynchronously and is released through a synchronizer in its own
domain. Another domain sees it only through a two-stage synchronizer on its own clock, or
as the other side of a handshake returning to idle, so no register is cleared at an
arbitrary phase of another domain's clock. A reset must last at least four periods of the
slowest clock that must see it. That is one period for the level to meet a sampling edge,
two for the synchronizer stages, and one so that the receiving side holds its idle state
for at least one of its cycles. Every handshake and pipeline that the reset clears is then
cleared, and the registered fan-out to the partitions adds only one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Reset
     - Minimum low time
     - Clocks that must see it
     - Effect alone
   * - ``core_rst_n``
     - 80 ns (4 ``apb_pclk`` cycles)
     - ``core_clk``, ``apb_pclk``
     - Clears all core state, the partitions included. Packets in flight and queued
       results are lost, ``res_valid`` and ``desc_ready`` are low, and the chunk numbering
       restarts (``desc_chunk`` = 0 until started). CTRL, ERRORS, MAN_ADDR, MAN_LO, MAN_HI,
       the ratio and the anchor return to their reset values. APB accesses end with
       PSLVERR meanwhile. The time-base counter runs on, a capture taken before the reset
       is not delivered again, and TBASE_CAPTURE and TBASE_CAPTURES read 0 until the next
       capture. A capture whose edge comes during the reset, or that is not yet delivered
       when it asserts, is lost, and so may be one whose edge comes in the first three
       ``tbase_clk`` cycles after it. The manifold RAM keeps its contents.
   * - ``apb_presetn``
     - 80 ns (4 ``apb_pclk`` cycles)
     - ``apb_pclk``, ``core_clk``
     - Clears the APB side of the handshake, which withdraws the request. The core side
       returns to idle when it sees the withdrawal, up to three core cycles after the
       assertion. An access in flight is abandoned. A write that the core serves before it
       sees the withdrawal is done once, and any other is not done. A MAN_HI write that
       still waits for a sweep to end is dropped with its manifold word, MAN_ADDR does not
       advance, and MAN_HI keeps its value. No write is replayed and none is made up. The
       core registers keep their values and the core goes on working.
   * - ``tbase_rst_n``
     - 125 ns (4 ``tbase_clk`` cycles)
     - ``tbase_clk``, ``core_clk``
     - Clears the time-base side of the capture handshake at once, and the counter on
       the third or fourth ``tbase_clk`` edge after it. The core sees the reset two or three core
       cycles after it asserts. It stops latching the time base while it sees the reset,
       and takes a new anchor and window start at the first chunk tick after it (ratio
       kept). If an anchor had been taken before, STATUS[2] is set, results converted from
       the moment the core sees the reset until the new anchor is taken carry
       time_flag = 1, and so do later results whose start chunk lies before the new
       anchor's chunk. A capture already offered to the core may still be delivered as the
       reset asserts, and otherwise TBASE_CAPTURE and TBASE_CAPTURES keep their values.

All three resets together must last at least 125 ns, and then clear everything but the
RAM contents. Resets may be released in any order. In ``shift`` (``scan_mode`` = 1) the
internal resets are held off.

The first cycles after a reset
------------------------------

- After ``core_rst_n`` rises, the APB domain sees the core in reset for up to four more
  ``apb_pclk`` cycles (two synchronizers of two stages). An access in that time still ends
  with PSLVERR, and an access that starts 5 ``apb_pclk`` cycles (100 ns) or more after the
  rise completes normally. The partitions leave reset within 4 core cycles of the rise, and
  chunk 0 starts at the first channel-0 sample after that. ``desc_ready`` stays low until the
  first chunk tick, so a descriptor in the first cycle waits.
- After ``apb_presetn`` rises, an access that starts in the first cycle is held with
  ``apb_pready`` low for two ``apb_pclk`` cycles, until the APB side has sampled the
  acknowledge, and then completes normally.
- After ``tbase_rst_n`` rises, a rising edge of ``tbase_sync`` in the first three
  ``tbase_clk`` cycles, or a ``tbase_sync`` that is already high, gives at most one
  capture, of the count in one of those cycles. Every rising edge after them is captured.
  The core takes the new anchor at the first chunk tick once it sees the release and the
  Gray count has settled.
