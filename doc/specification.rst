==========================
aoa_top specification
==========================

The block estimates the bearing and the arrival time of chirp-spread-spectrum packets
received on four antennas of an LPWAN localization gateway. Each antenna reaches the
block from the channelizer as 64 channels of 125 kHz, sampled 8 times per chip, with 12-bit
I and Q. A demodulator elsewhere on the chip detects each packet and sends us a descriptor
(channel, spreading factor, start chunk, peak bin, symbol count and a tag). We then track
the packet on all four antennas, build its 4x4 covariance matrix over its symbols, take
the principal eigenvector, look it up in a calibrated manifold of 256 angles, and convert
its start to time-base ticks. One 64-bit result per packet leaves the block.

The data flow is as follows.

- Each antenna feeds its own partition (``u_part0`` to ``u_part3``, all instances of
  ``aoa_part``). A partition stores the samples in 8-sample chunks per channel, and its
  lanes dechirp every tracked packet at the peak bin and both neighbor bins, one chunk at
  a time. At each symbol end a lane writes a snapshot (the peak bin's complex sum and the
  neighbors' magnitudes) to the snapshot FIFO, which drives the snapshot link to the top.
- The top joins the four partitions' snapshots of one symbol, updates the packet's
  covariance entry, and on the last symbol computes the time fraction from the neighbor
  magnitudes.
- Ended packets wait in order in the ended list. The eigen engine takes them one by one,
  and the search scores each eigenvector against the manifold. The time stamp unit
  converts the start chunk and fraction to ticks and writes the result to the result
  queue.

Everything runs on ``core_clk`` (128 MHz). The APB slave and the time-base counter have
their own asynchronous clocks.


Timing frame and chunk numbering
================================

Each antenna port carries the channels in the order 0, 1, ..., 63, 0, 1, ... with one
valid sample on every second core cycle. A channel therefore gets a sample every 128
cycles, and we call these 128 cycles a pass. The block relies on this cadence and does not
check it.

A chunk is 8 samples of every channel, which is 8 passes or 1024 cycles (8 us). At 8
samples per chip a chunk is also one chip, and the chunk is the unit of every
schedule in the block. A symbol of spreading factor SF is N = 2^SF chips, so it spans N
chunks. SF 5 to 12 are accepted.

Chunks are numbered from the sample stream, not from reset.

- After core reset each partition waits for the first valid channel-0 sample. That sample
  is sample index 0 of chunk 0.
- Every channel-0 sample advances a 3-bit sample index, and index 0 starts a new chunk.
- A sample of channel c belongs to the sample index of the latest channel-0 sample at or
  before it, so all 64 channels share one chunk boundary.
- ``chunk_tick`` (a registered partition output) is high for one cycle on the cycle after
  the channel-0 sample of index 0 is captured, for every chunk including chunk 0.
- The top counts chunks from ``u_part0``'s ``chunk_tick``. Its counter ``chunk_now`` is 0 at
  the first tick and increments at each later tick, modulo 2^20. The top is *started* from
  the first tick on.
- ``desc_chunk[19:0]`` is a registered copy of ``chunk_now`` (0 before started), so the
  demodulator numbers chunks as we do.

The samples of chunk c are processed by the lanes in a window that starts at the capture
of channel-0 sample index 1 of chunk c+1 and lasts 1024 cycles. All chunk numbers are
compared modulo 2^20 as signed 20-bit differences (written signed20 below).


Partition
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``part_sample_in``
     - Sample port registers, the pairing store, whole-word writes of two samples to the
       chunk RAM, chunk numbering, bank selection and ``chunk_tick``
   * - ``part_tracker``
     - Takes slot-open messages, decodes SF and the peak bin, applies the late rule, holds
       the active-slot bits, schedules each lane's 40 slots and owns the time-slot frame
       of both 512x64 RAMs
   * - ``part_lane`` (LANES of them)
     - Phase generator, sine and cosine table, 12x16 complex rotator, three complex
       accumulators with their shift code, snapshot at symbol end
   * - ``part_snapshot_fifo``
     - Snapshot FIFO of 85 snapshots in ``u_snap_ram``, drives the snapshot link

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - RAM
     - Content
     - Size in use
   * - ``u_chunk_ram`` 512x64
     - two banks (chunk mod 2) of 64 channels x 4 words, two samples a word
     - 512 words
   * - ``u_state_ram`` 512x64
     - 3 words per slot, a descriptor word and two state words
     - 3 x SLOTS words (360 at LANES = 3)
   * - ``u_snap_ram`` 256x32
     - 85 snapshots of 3 words
     - 255 words

The sizing parameter is ``LANES`` in ``aoa_pkg`` (3, with 1 to 4 accepted). A lane owns 40
slots, so a partition tracks SLOTS = 40 x LANES packets. The partition is instantiated
with no parameter override.

Sample intake and the chunk RAM
-------------------------------

The sample ports are registered at once. A chunk RAM word holds two 24-bit samples
``{q, i}`` of one channel, with sample 2m in bits [23:0] and sample 2m+1 in bits [47:24].
Bits [63:48] are 0. The word address is ``{bank, channel[5:0], pair[1:0]}`` with bank =
chunk mod 2. Writes are whole words, so the bit mask is tied.

The two samples of a pair arrive 128 cycles apart, so they meet in a pairing store.

- Even channels hold their even sample until the odd one arrives, and write the pair at
  once. They write in odd passes.
- Odd channels hold both samples of a pair and write it during the next pass (sample
  index + 1). They write in even passes, and pair (6, 7) of chunk c is written in pass 0
  of chunk c+1.

Every pass therefore has 32 writes, one every 4 cycles. The store holds 64 + 32
entries of 24 bits.

From release 1.3 the store is two rings written in place. Each sample is written once,
into the entry at its ring's write pointer (5 bits for the 32 even entries, 6 bits for the
64 odd ones), and each entry has its own clock gate. An even channel's previous sample is
the entry at the even pointer; an odd channel's two previous samples are the entries at the
odd pointer and at the odd pointer with bit 5 inverted. The pointers are reset, so after a
core reset in mid-stream the stale samples that fill the first pass's odd pairs of chunk 0
come from other entries than in 1.2. Those words go to the bank that chunk 1's window does
not read, and chunk 2 writes them again before it does.

The lanes read bank c mod 2 during the window of chunk c. Every write in that window goes
to bank (c+1) mod 2, because the last pair of chunk c is written in pass 0 of chunk c+1,
before the window starts, and the first pair of chunk c+2 is written in pass 1 of chunk
c+2, after it ends.

Slot tracking and the time-slot frame
-------------------------------------

A slot-open message carries the whole 20-bit begin chunk. The partition compares it with
its current chunk number ``cur`` (the chunk being received when the open is accepted). If
signed20(begin - cur) >= 0 the open is on time. Otherwise the begin chunk lies in the past,
the open is late, and every snapshot of that slot carries late = 1. The top sends begin
chunks at most 2^19 - 1 chunks after its own ``chunk_now``, so a partition whose count is
not behind the top's takes every on-time open as on time.

The partition decodes sf_code and b from the message's N + b field (the interface, section
Slot-open message) for the descriptor word.

A slot processes data chunk c when begin <= c < begin + symbols x N (modulo 2^20, with
the symbols to track from the open message), in the window of chunk c.

A slot acts on the begin chunk in its message and never on the cycle
the message arrives. That is what keeps the open and snapshot links latency-insensitive in
the sense of "A framework for modeling the distributed deployment of synchronous designs"
(section 4, latency-insensitive systems), so relay stations can be added on either link
without changing any result. The chunk-in-symbol c_s and the symbol index are derived
from the chunk counter and the begin chunk, and are not stored.

A lane rotates one sample at one bin per cycle. A packet-chunk is 8 samples at 3 bins, so
24 cycles, and a lane covers its 40 slots in 960 of the window's 1024 cycles. The
remaining 64 cycles cover pipeline fill. Lanes prefetch the next slot's samples and state
while the current slot computes.

Both 512x64 RAMs run a fixed frame of 24 cycles. Every cycle of the frame has one owner,
so no lane ever waits for a RAM. Per frame, the chunk RAM serves 6 pairing-store writes
and 4 reads per lane, and the state RAM serves 3 reads and 2 writes per lane and one
descriptor-word write for an open.

Frame table
^^^^^^^^^^^

The frame restarts at every window. Frame cycle f = 0 is the chunk RAM write of channel 0's
pair in pass 1, five cycles after the channel-0 sample of index 1 enters the port register.
Lane L starts a slot at f = 6L, and position p (0 to 39) of lane L is slot L + 3p, so
the slot-to-lane mapping is s mod 3 at LANES = 3. The tables below already hold a fourth
lane, which LANES = 4 uses.

.. list-table:: Chunk RAM
   :header-rows: 1
   :widths: 30 70

   * - Owner
     - Frame cycles
   * - Pairing-store writes
     - 0, 4, 8, 12, 16, 20
   * - Lane 0 reads of pairs 0, 1, 2, 3
     - 13, 19, 1, 7
   * - Lane 1
     - 21, 3, 9, 15
   * - Lane 2
     - 5, 11, 17, 23
   * - Lane 3
     - 10, 14, 22, 2
   * - Idle
     - 6, 18

.. list-table:: State RAM
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Lane
     - Descriptor read
     - State 0 read
     - State 1 read
     - State 0 write
     - State 1 write
   * - 0
     - 0
     - 19
     - 20
     - 4
     - 5
   * - 1
     - 6
     - 1
     - 2
     - 10
     - 11
   * - 2
     - 12
     - 7
     - 8
     - 16
     - 17
   * - 3
     - 18
     - 13
     - 14
     - 22
     - 23

Open writes use frame cycles 3, 9, 15 and 21. The snapshot RAM takes a lane's three
snapshot words at 7 to 9 (lane 0), 13 to 15 (lane 1), 19 to 21 (lane 2) and 1 to 3
(lane 3), and the FIFO reads it in the other cycles. One finish unit is shared by the
lanes and takes lane L's sums at f = 6L + 2. At LANES = 3 the chunk RAM is busy 18 of 24
cycles and the state RAM 16 of 24. The last access of position 39 falls on window cycle
1013 of 1024.

Within its 24-cycle turn plus the pipeline, a lane reads the descriptor at x = 2 (x counted
from its start), derives the offset from begin at x = 3 and decodes it at x = 4, forms the
per-slot phase start values serially from x = 5 to 16 (a squarer and a product shared over
several cycles), and rotates from x = 20 to 43. The last sum is ready at x = 50; the shift
raise is applied at x = 50, the state words are written at x = 52 and 53, and the snapshot
words at x = 55 to 57. The phase generator is incremental, a second difference per sample
from the per-slot start values, and gives the phase integer of the arithmetic below
exactly. The scaled product is formed as ((y >> (14 + sh)) + 1) >> 1, which equals the
rounding of step 6.

Lane arithmetic
---------------

The lanes and the reference model follow this arithmetic bit for bit. ``>>`` on signed
integers is an arithmetic shift (floor). N = 2^SF. Sample n = 8 c_s + s of a symbol, where
c_s (0 to N-1) is the chunk in the symbol and s (0 to 7) the sample in the chunk. The
input is x = i + jq with 12-bit signed i and q. The bins are k = b-1, b, b+1 as plain
integers, so b-1 may be -1 and b+1 may be N.

1. wrap(c_s) = 1 when c_s >= N - b, else 0. This is the chirp's frequency wrap.
2. Phase integer, modulo 2^(7+SF):
   th = n^2 - 2^(3+SF) n + 16 k n - wrap(c_s) 2^(4+SF) n.
3. p19 = (th << (12 - SF)) mod 2^19, and idx = ((p19 + 256) >> 9) mod 1024.
4. Table: C[idx] = floor(32767 cos(2 pi idx / 1024) + 0.5) and
   S[idx] = floor(32767 sin(2 pi idx / 1024) + 0.5).
5. Rotation by exp(-j phase): yr = i C + q S and yi = q C - i S.
6. The accumulator shift code g (0 to 3) selects the shift sh(g) = 0, 3, 5 or 7. The
   scaled product is z = (y + 2^(14 + sh)) >> (15 + sh), for yr and yi separately.
7. Each slot has three complex accumulators A[k] of 21-bit signed numbers (six numbers),
   added sample by sample in any order. At the start of a symbol (c_s = 0) all six and g
   are 0 before the first add.
8. At the end of every chunk (after its 8 samples), if g < 3 and any of the six values a
   has a >= 2^19 or a < -2^19, then with d = sh(g+1) - sh(g) every a becomes
   (a + 2^(d-1)) >> d and g becomes g+1. There is at most one raise per chunk.
9. At the end of the symbol's last chunk (c_s = N-1, after step 8) the lane forms a
   snapshot. With mag(u, v) = M + (m >> 2) + (m >> 3), where M = max(\|u\|, \|v\|) and
   m = min(\|u\|, \|v\|), we take P = A[b], Mlo = mag(A[b-1]) and Mhi = mag(A[b+1]).
   t is the smallest t >= 0 with -2^15 <= P.I >> t < 2^15, -2^15 <= P.Q >> t < 2^15,
   Mlo >> t < 2^16 and Mhi >> t < 2^16. Then exp = sh(g) + t, word 1 =
   ``{P.Q >> t, P.I >> t}`` and word 2 = ``{Mhi >> t, Mlo >> t}``. The accumulators and g
   start afresh for the next symbol.

Accumulator range
^^^^^^^^^^^^^^^^^

The raise rule keeps every accumulator inside 21 bits for every SF up to 12.

- \|y\| <= sqrt(i^2 + q^2) sqrt(C^2 + S^2) < 2896.4 x 2^15, so \|z\| is at most 2896, 362,
  91 or 23 for sh = 0, 3, 5 or 7. A chunk of 8 samples adds at most 23,168 (g = 0) or 728
  (g = 2) to a value.
- While g < 3, every value lies in [-2^19, 2^19) at a chunk start, because the raise
  rule has just checked it. It grows by at most 23,168 in the chunk, which stays below
  2^20. A raise divides it by at least 4 (d >= 2), which brings it back below 2^19.
- g reaches 3 from values below 2^19 + 728, so they are at most 131,255 after the raise.
  From then on each sample adds at most 23, and an SF12 symbol has 32,768 samples, so a
  value stays below 131,255 + 753,664 = 884,919 < 2^20.

The snapshot then needs t <= 5, so exp is at most 12. The lanes carry an RTL assertion that
no accumulator leaves 21 bits. The loss in SNR that the shift code costs at SF12 is
computed by the reference model.

State RAM words
^^^^^^^^^^^^^^^

Each slot has three words, at addresses slot, 120 + slot and 240 + slot. The descriptor
word is written at open and then only read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - Descriptor
     - [5:0] channel, [8:6] sf_code, [20:9] peak bin, [40:21] begin chunk, [48:41]
       symbols - 1, [56:49] entry, [57] late
   * - State 0
     - [20:0] A[b-1].I, [41:21] A[b-1].Q, [62:42] A[b].I, [63] g bit 1
   * - State 1
     - [20:0] A[b].Q, [41:21] A[b+1].I, [62:42] A[b+1].Q, [63] g bit 0

The slots' active and running bits are kept in flip-flops. A late open starts from zero
accumulators at its first processed chunk. A late open whose whole range has already
passed sends one empty snapshot with last = 1, so that its slot is freed at the top.

Snapshot FIFO
-------------

A snapshot is 3 words on ``snap_data`` (header, peak, neighbors, as given in the interface
specification). The FIFO holds 85 snapshots in ``u_snap_ram`` and drives the link with
valid and ready. It cannot fill in operation, for the reasons given with the
interface's collision outcomes, and the RTL asserts that it never overflows.


Top
===

A packet holds a tracking slot in the partitions from its open to its last snapshot, and a
covariance entry at the top from its open until its result is written. The two are
allocated separately, so a burst of ending packets frees its slots at once for new
packets while its entries wait for the search.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``top_descriptor``
     - Descriptor port, ``chunk_now`` and ``desc_chunk``, slot and entry allocation, begin
       chunk and late rule, the entry's W4 write, the open fork to the four partitions
   * - ``top_snapshot_join``
     - Joins the heads of the four snapshot links, checks headers, aligns exponents
   * - ``top_covariance``
     - Read-modify-write of the covariance entry, time fraction on the last symbol,
       appends ended entries to the ended list
   * - ``top_eigen``
     - Power iteration, 12 steps of at most 16 cycles
   * - ``top_search``
     - Scores two eigenvectors per sweep of the manifold
   * - ``top_timestamp``
     - Latches the time base at each chunk tick, measures ticks per chunk, converts the
       start chunk to ticks, formats the result and frees the entry
   * - ``top_result_queue``
     - Result ring and ended list in ``u_result_ram``, result port
   * - ``top_apb_regs``
     - APB slave, registers, manifold window, error counters
   * - ``top_time_base``
     - Free-running time-base counter in ``tbase_clk``, Gray code to the core,
       ``tbase_sync`` capture
   * - ``top_reset``
     - Reset synchronizers for the three domains, resets seen across domains, registered
       reset fan-out to the partitions

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RAM
     - Content
   * - ``u_cov_ram0``, ``u_cov_ram1`` 512x64
     - 204 covariance entries of 5 words, split by entry parity, 510 words in each
   * - ``u_manifold_ram`` 512x64
     - 256 angles x 2 words, loaded over APB
   * - ``u_result_ram`` 256x32
     - result ring (words 0 to 191) and ended list (words 192 to 255)

Relay stations (``lib_relay_station``) sit on each open and snapshot link, one on each by
default (parameters ``OPEN_RELAYS0`` to ``OPEN_RELAYS3`` and ``SNAP_RELAYS0`` to
``SNAP_RELAYS3``, 0 to 3).

Descriptor intake
-----------------

A descriptor is taken when ``desc_ready`` is high, which needs all of the following: the
top is started, CTRL.enable is set, the core is out of reset, a slot and an entry are free,
the result ring has room for an error result, and the open fork is idle.

On acceptance N = 2^SF and b becomes b mod N. With ``chunk_now`` as it is in the cycle of
the transfer, the begin chunk is begin = start + k N for the smallest k >= 0 with
signed20(start - chunk_now) + k N >= 2. The margin of two chunks covers the open links'
latency and leaves every partition at least one whole chunk to take the open before chunk
begin arrives.

- If k > symbols - 1 the packet would end before its begin chunk. An error result
  ``{tag, late = 1}`` is queued, the late counter increments, and nothing is allocated.
- Otherwise the lowest free slot and the lowest free entry are taken, W4 is written (tag,
  start, b, sf_code, with X, frac and late 0), and the open message (symbols to track - 1
  = symbols - 1 - k, the begin chunk) goes to all four partitions. The next descriptor is
  taken only after all four links took this one.

Slots are freed by the join on a last set, and entries when their result is written.
The k symbols before the begin chunk are not tracked, and the time stamp still refers to
the descriptor's start chunk.

Snapshot join
-------------

The join waits for a snapshot at the head of all four links. If the headers' bits [24:0]
(slot, entry, symbol, last) differ, all four snapshots are dropped and the link error
counter increments. Otherwise, with E = max(exp_a) and s_a = E - exp_a for antenna a:

- x_a = P_a >> s_a (I and Q), lo_a = Mlo_a >> s_a and hi_a = Mhi_a >> s_a
- m_lo = sum of lo_a and m_hi = sum of hi_a (18 bits), m_peak = sum of mag(x_a) (19 bits)
- late = OR of the four late bits

The set goes to the covariance unit. On a last set the slot is freed at the descriptor
unit. A set with a late bit also increments the link error counter.

Covariance
----------

For each set of symbol m of entry e the unit forms 16 terms k = 0 to 15, in this order:
R00, R11, R22, R33, Re R01, Im R01, Re R02, Im R02, Re R03, Im R03, Re R12, Im R12, Re R13,
Im R13, Re R23, Im R23. With Rij = sum over symbols of x_i conj(x_j), the products are
Re = xi.I xj.I + xi.Q xj.Q, Im = xi.Q xj.I - xi.I xj.Q and Rii = xi.I^2 + xi.Q^2. The
products P_k are 33-bit signed with exponent 2E. The stored terms T_k are 16-bit signed
with a shared exponent X (6 bits, stored in W4).

- For m = 0, S_k = P_k and Z = 2E.
- Otherwise Z = max(X - 16, 2E) and
  S_k = ((T_k << 16) >> (Z - X + 16)) + (P_k >> (Z - 2E)).
- r is the smallest r >= 0 with -2^15 <= S_k >> r < 2^15 for all k. Then T_k = S_k >> r
  and X = Z + r.
- The W4 late bit becomes late for m = 0, and old late OR late otherwise.

On the last symbol the time fraction is computed and stored in W4.

- If m_hi >= m_lo then num = m_hi and sign = +1, else num = m_lo and sign = -1.
- den = m_peak + num, and q = 0 if den = 0, else floor((256 num + den) / (2 den)),
  limited to 64.
- frac = min(q, 63) for sign = +1 and -q for sign = -1 (7-bit signed, in 1/128 chunk).

The entry is then appended to the ended list. The unit takes a set in about 6 cycles. It
must take one every 8 cycles at worst, last sets with their fraction included, while the
W4 writes and the eigen engine's reads share its RAMs, because the snapshot FIFOs rely on
that rate.

Covariance RAM layout
^^^^^^^^^^^^^^^^^^^^^

Entry e uses five words W0 to W4, and p = e >> 1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Entry
     - ``u_cov_ram0``
     - ``u_cov_ram1``
   * - even e
     - W0, W1, W2 at 5p to 5p+2
     - W3, W4 at 5p to 5p+1
   * - odd e
     - W0, W1 at 5p+3 to 5p+4
     - W2, W3, W4 at 5p+2 to 5p+4

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content (16-bit fields from bit 0 up)
   * - W0
     - R00, R11, R22, R33
   * - W1
     - Re R01, Im R01, Re R02, Im R02
   * - W2
     - Re R03, Im R03, Re R12, Im R12
   * - W3
     - Re R13, Im R13, Re R23, Im R23
   * - W4
     - [14:0] tag, [34:15] start chunk, [46:35] peak bin, [49:47] sf_code, [55:50] X,
       [62:56] frac, [63] late

The descriptor unit writes W4 at open. Entry 203 ends at address 509, so both RAMs use
510 words.

Eigen step
----------

R is built from the 16 terms, with Rji = conj(Rij) and a real diagonal. The start vector
v0 has 16384 in antenna k and 0 in every other component, Q parts included, where k is the
antenna of the largest diagonal term Rkk (compared as signed values, the lowest k on a
tie). Each of the 12 steps does the following.

1. w_i = sum over j of R_ij v_j, complex and exact (up to 35 bits signed).
2. If all w components are 0, v is unchanged, weak is set and the step ends. Otherwise m
   is the largest magnitude among the 8 real components, sh is the integer (possibly
   negative) with 2^13 <= m 2^-sh < 2^14, and u = w >> sh for sh >= 0 or w << -sh
   otherwise.
3. n2 = sum of the 8 squares of u, which lies in [2^26, 2^31].
4. e = 20 if n2 < 2^28, 22 if 2^28 <= n2 < 2^30, and 24 otherwise, so that mant = n2 >> e
   lies in [64, 256). The table is
   RS[mant] = floor(2^18 / sqrt(mant) + 0.5) (unsigned, at most 32768).
5. v_i = (u_i RS[mant] + 2^(s-1)) >> s with s = 4 + e/2, for every component.

The output is v after 12 steps (4 complex values of 16 bits) and the weak flag. Every
multiplier has two pipeline stages, and every step ends within STEP_CYCLES = 16 cycles,
which the RTL asserts.

We start from the largest diagonal term because a covariance matrix is Hermitian and
positive semi-definite. No term is larger in magnitude than the largest diagonal term, so
Rkk > 0 whenever R is not zero, and the first product w = R v0 (column k of R, scaled) is
zero only for a zero R, which weak marks. A fixed start fails on a silent antenna. With
antenna 0 silent, row and column 0 of R are zero, and v0 = (16384, 0, 0, 0) gives w = 0 in
every step. A fixed start with four nonzero components only moves the fault, since
(1, 1, 1, 1) is orthogonal to the steering vector (1, j, -1, -j). For one source
(R = g g^H, with noise added on the diagonal) the largest Rkk is at the antenna where g is
largest in magnitude, so the start always has a component along the principal
eigenvector g.

Note that the start can still be orthogonal to the principal eigenvector when two sources
or more have comparable power. An example is R with eigenvalue 3 on
u1 = (0, 1, 1, 1)/sqrt(3) and eigenvalue 2 on e0. Then R00 = 2 is the largest diagonal
term, e0 is itself an eigenvector, and the iteration returns e0 (not weak) in place of u1.
This is a known limit of the design, which assumes one source a packet. The reference
model's tests keep this case as an expected failure.

Power-iteration step schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A step (matrix-vector product, norm, reciprocal square root, rescale) takes at most 16
cycles on 4 complex multipliers and 2 for the norm. ``top_eigen`` uses all 16. Each complex
multiplier forms its product from three real multipliers, and every multiplier has two
stages (partial products, then the final add).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Operation
   * - 0 to 3
     - Column j = cycle goes to the 4 complex multipliers, one per row i. The cross sums
       of R (Re + Im, Re - Im) and v_re + v_im wait in registers.
   * - 1 to 4
     - Final add, and accumulation into w_i (35 bits)
   * - 5
     - OR of the 8 magnitudes, position of the leading one, zero flag
   * - 6 to 9
     - One antenna a cycle is scaled, u_k = w_k 2^(13 - leading), with u_re + u_im
   * - 7 to 10
     - The two norm squarers take u_k.re and u_k.im
   * - 8 to 11
     - The sum of each antenna's two squares is registered
   * - 9 to 12
     - n2 accumulates
   * - 13
     - e and mant are chosen, and the reciprocal square root is read from the table
   * - 14
     - Rescale, RS[mant] x u_i on the 4 complex multipliers
   * - 15
     - Final add, rounding by s, v and v_re + v_im registered; weak is set if w was zero

An entry takes about 205 cycles: the request, 5 read beats, one cycle for the cross sums
and the start vector, 12 x 16 cycles, and the move of the vector to the output register,
after which the next fetch starts. The search, at about 260 cycles a packet, is the slower
unit, so the fetch need not overlap the last steps.

Manifold search
---------------

Row a (0 to 255) of the manifold is word 2a = ``{ant1.Q, ant1.I, ant0.Q, ant0.I}`` and word
2a+1 = ``{ant3.Q, ant3.I, ant2.Q, ant2.I}``, 16-bit signed each. For each row,
s = sum over i of conj(m_i) v_i, with s.re = sum of (m.I v.I + m.Q v.Q) and s.im = sum of
(m.I v.Q - m.Q v.I), exact in 35 bits. Then sr = s.re >> 16, si = s.im >> 16 and
score = sr^2 + si^2. The angle is the row with the largest score, and the lowest row wins
a tie.

A sweep reads all 512 words in order and scores two packets, and takes about 530 cycles.
The search starts a sweep when it holds two vectors, or one while the eigen engine is
idle. A manifold write waits while a sweep runs and is done before the next sweep starts,
so a sweep always sees one manifold.

Time stamp
----------

The time-base counter (32 bits, ``tbase_clk``) crosses into the core in Gray code through
``lib_sync`` and is decoded to T. At each chunk tick of chunk c the core latches T_c.

- ratio is the number of ticks per chunk, Q9.16 (25 bits unsigned), 256 x 2^16 after core
  reset.
- The window is W = 2^w chunks, with w = CTRL.window (4 to 16, 16 after reset). The anchor
  (c_anchor, T_anchor) is also the start of the running window. The first chunk tick with a
  usable time base takes anchor = (c, T_c).
- At a tick where c - c_anchor = W, ratio becomes ((T_c - T_anchor) mod 2^32) << (16 - w),
  saturated to 25 bits, and the anchor becomes (c, T_c). STATUS.ratio valid is set at the
  first such update.
- A write of CTRL.window that changes w restarts the window at the next tick. At that tick
  the anchor becomes (c, T_c), the ratio keeps its value, and the measurement of the window
  that was cut short is dropped. Writes that change w more often than every W chunks
  therefore leave the ratio unmeasured. A CTRL write that stores the w already held (an
  enable-only write, for example) does not restart the window.
- While the core sees the time base in reset, nothing is latched. The first tick after the
  reset ends (with the Gray count settled) takes the anchor again, keeps the ratio, and
  records that chunk as c_epoch.

A result's time is computed from its W4 fields when it is written. With N = 2^SF, b the
peak bin and off = (N - b) mod N:

- D = signed20(start - c_anchor)
- A = 128 (D + off) - frac, signed, in 1/128 chunk
- time = (T_anchor + ((A ratio + 2^22) >> 23)) mod 2^32

off corrects the start chunk by the chip offset that the peak bin shows, and frac
refines it to 1/128 chip.
time_flag is set when there is no anchor yet, when the time base is in reset at the
conversion, or when a re-anchor has happened and signed20(start - c_epoch) < 0. The time
field is then still computed as above, from the anchor and ratio held at the conversion.
Before the first anchor after a core reset these are c_anchor = 0, T_anchor = 0 and the
nominal ratio, and while the time base is in reset they are the anchor taken before that
reset.

D must stay within +/-2^19 chunks (4.19 s). Every window end and every restart moves the
anchor, so it is at most W chunks old under any sequence of CTRL writes. Between a write
that shortens the window and its restart tick the old W is the bound. D therefore stays in
range for every packet that is reported less than 2^19 chunks after its start chunk, which
covers SF12 packets of up to 127 symbols and SF11 packets of up to 255 symbols. Longer
packets get a wrong time.

Time-stamp error
^^^^^^^^^^^^^^^^

A chunk is nominally 32 MHz x 8 us = 256 ticks. The core clock and the time base come from
different oscillators, and 20 ppm between them changes a chunk by 0.00512 ticks. Converted
with the nominal ratio, a stamp D chunks from the anchor is wrong by 0.00512 \|D\| ticks,
for example 419 ticks (13.1 us) for an SF12 packet of 20 symbols (81,920 chunks).

The measured ratio removes any fixed offset. What remains comes from reading the count.

- Each latched T_c is quantized to whole ticks, and the synchronizer delay varies by one
  core cycle (0.25 tick), so a reading is off by at most 1.25 ticks from a fixed lag.
  The ratio over W chunks is then off by less than 1.25 / W ticks per chunk. The shift by
  16 - w is exact.
- The conversion adds the anchor's reading error (1.25 ticks) and the rounding (0.5 tick).

With the ratio valid the error is below 1.25 \|D + off\| / 2^w + 1.75 ticks. Drift of the
oscillators within a window is not included.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ratio
     - Error per chunk (ticks)
     - Error at \|D + off\| = 81,920
   * - nominal, 20 ppm offset
     - 5.1e-3
     - 419 ticks (13.1 us)
   * - measured, w = 16
     - 1.9e-5
     - 3.3 ticks (0.10 us)
   * - measured, w = 8
     - 4.9e-3
     - 402 ticks (12.6 us)
   * - measured, w = 4
     - 7.8e-2
     - 6,402 ticks (200 us)

Windows of 2^8 chunks or more are no worse than the nominal ratio at 20 ppm. The short
windows are there to test the measurement in a short simulation. Before the first window
completes (STATUS.ratio valid = 0) stamps use the nominal ratio.

Error counters
--------------

``u_apb_regs`` keeps two 16-bit counts in the core domain, read together as ERRORS:
[15:0] counts late descriptors (the descriptor unit's error results) and [31:16] counts
link errors (the join's dropped and late sets). Each adds one per event and stays at
0xFFFF. From release 1.2 a write to ERRORS clears each count on its own bit of the
written data, as the interface specification's register table gives:

- bit 0 = 1 clears [15:0], bit 16 = 1 clears [31:16]; both bits clear both, and with both
  bits 0 the write changes nothing. The other bits are ignored.
- A count cleared in a cycle with one of its own events restarts at 1. A count that the
  write leaves counts its events through the write, saturation included.

Release 1.1 clears both counts on any write. Release 1.2 was a metal-only change of the
1.1 top; from release 1.3 the rule stands in ``rtl/`` (the RTL freeze below).

Result queue and ended list
---------------------------

``u_result_ram`` (256x32) holds two structures.

- Words 0 to 191 are the result ring of RESULT_DEPTH = 96 results of 2 words (word 0 =
  data[31:0], word 1 = data[63:32]).
- Words 192 to 255 are the ended list of ENDED_DEPTH = 256 positions of 8-bit entry
  numbers. Position p is byte p mod 4 of word 192 + p/4, written with the bit mask.

The covariance unit appends ended entries and the eigen engine pops them in order. The
time stamp unit and the descriptor unit's error results write the ring. ``res_valid`` and
``res_data`` present the ring head from a register, and ``res_ready`` pops it.

A full ring holds the search, and never the join. The ended list has room for every
entry (256 positions for 204 entries), so the covariance unit does not wait for it. While
the ring is full, entries stay busy and descriptors wait.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 7.8125 ns
     - the chip's clock pad, 128 MHz, everything but the two domains below
   * - ``apb_pclk``
     - 20 ns
     - APB, asynchronous to the core
   * - ``tbase_clk``
     - 31.25 ns
     - GPS-disciplined TCXO, asynchronous to the core

There are no divided or generated clocks. Samples are qualified by ``smpN_valid``. In the
``shift`` mode every clock runs at 40 ns (25 MHz).

The crossings are these, and every one goes through ``lib_sync`` or ``lib_reset_sync``.

- Time base to core. The free-running Gray count passes through a two-flop synchronizer
  per bit. The RTL asserts that the decoded count steps forward by at most one between
  samples, except across a time-base reset. The counter and its Gray register are cleared
  synchronously, on the third or fourth ``tbase_clk`` edge after the time-base reset
  asserts, so the count holds for at least 62 ns. The core sees the reset within about
  24 ns and stops using the count one cycle later, before the jump to zero reaches it.
- Time-base capture to core. ``tbase_sync`` captures the count in the time-base domain,
  and the value crosses by a four-phase handshake with the data held until the handshake
  is idle again.
- APB to core and back. Every access crosses by a four-phase request and acknowledge
  through ``lib_sync``, with address and data held stable.
- Handshakes across a reset. Each side of both handshakes is cleared by its own domain's
  reset only. A reset of the requesting side withdraws the request, and the other side
  returns to idle when its synchronizer shows the request low. A core reset clears the
  acknowledge. The APB side then ends the access with PSLVERR once it sees the core
  reset, and the time base drops a pending capture while it sees it. For four cycles
  after its reset the core delivers no capture, so a request from before the reset is
  retired undelivered.
- Resets. Each reset asserts asynchronously and is released through ``lib_reset_sync`` in
  its own domain, and it clears registers of that domain only. ``top_reset`` also provides
  the core reset as seen in the APB and time-base domains and the time-base reset as seen
  in the core. Each passes a ``lib_sync`` on the receiving clock (the APB copy after a
  ``lib_reset_sync``) and is used there as data. The partitions get a registered copy of
  the core reset (one register each, ``part_rst_n[3:0]``).

A reset of one domain leaves the other domains running, and every handshake across it
returns to idle. The effect and the minimum length of each reset are given in the
interface specification. In ``shift`` (``scan_mode`` = 1) the internal resets are held
off.

Crossing bounds
---------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold
check. The bound covers the data path from the launch register's clock pin to the capture
register's data pin, and the timer takes the capture register's setup out of it. Clock
latency is left out, so we subtract the skew within each domain from the time that the
scheme allows. We allow 1.0 ns of skew in the core domain and 0.2 ns in each of the APB
and time-base domains. On the 1.0 layout at the slow corner the core registers spread
over 0.66 ns (offset groups included), and the crossings' own core registers over
0.43 ns with 5% OCV on their clock paths. The APB and time-base registers of the
crossings spread over 0.04 and 0.11 ns.

- Held data. Both handshakes load their data on the source edge that raises the request.
  The first synchronizer stage can take the request on the next core edge, ``request_seen``
  changes one edge later, and the data is taken on the edge after that (by
  ``capture_value``, or by every register that ``serving`` enables). The earliest capture
  is therefore 2 x 7.8125 = 15.625 ns after launch. Less the 0.23 ns setup uncertainty
  and 1.2 ns of skew, 14.2 ns is left, and the bound is 14.0 ns.
- Read data. ``core_rdata`` is loaded as the acknowledge rises and taken into
  ``apb_prdata`` two APB edges after the first stage takes the acknowledge, at the earliest
  40 ns after launch, which leaves 38.5 ns. One core period lies well inside this and is
  kept.
- Gray count. The launch registers change one bit a tick, 31.25 ns apart. If two bits of
  consecutive counts arrived within one core period of each other, one sample could take
  both changes and the decoded count would step by two. The bit skew must therefore stay
  below 31.25 - 7.8125 = 23.4 ns. We hold it to half a core period (3.9 ns), far inside
  that, so that no bit of a count is sampled more than one core cycle after another. The
  data delay lies anywhere between 0 and the bound, and the skew of both domains adds
  1.2 ns, which leaves 2.7 ns. The bound is 2.5 ns.
- Requests and acknowledges. They carry no data, and the data bounds above assume no
  minimum delay for them, so their bounds only set the latency of the handshake. The
  requests keep one period of their own clock and the acknowledges one core period. One
  phase of the capture handshake, from a request edge to the acknowledge edge seen in the
  time base, then takes at most 164 ns, and all four phases up to the next request take
  at most 391 ns, inside the 500 ns between the ``tbase_sync`` edges that are each
  captured.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Crossing
     - Launch
     - Capture
     - Bound
   * - Gray count
     - ``u_time_base.gray``
     - first stage of ``u_timestamp.g_gray_sync``
     - 2.5 ns
   * - Capture value
     - ``u_time_base.hold_value``
     - ``u_time_base.capture_value``
     - 14.0 ns
   * - Capture request
     - ``u_time_base.request``
     - first stage of ``u_time_base.u_request_sync``
     - 31.25 ns
   * - Capture acknowledge
     - ``u_time_base.acknowledge``
     - first stage of ``u_time_base.u_acknowledge_sync``
     - 7.8125 ns
   * - APB access
     - ``u_apb_regs.access_addr``, ``access_write``, ``access_wdata``
     - core registers of ``u_apb_regs``
     - 14.0 ns
   * - APB request
     - ``u_apb_regs.request``
     - first stage of ``u_apb_regs.u_request_sync``
     - 20.0 ns
   * - APB acknowledge and read data
     - ``u_apb_regs.acknowledge``, ``core_rdata``
     - first stage of ``u_apb_regs.u_acknowledge_sync``, ``apb_prdata``
     - 7.8125 ns

In ``shift`` no handshake runs, because every flop takes its scan input, and every
crossing keeps one shift period (40 ns). The crossing check (``make check-crossings``)
times each row at the slow and the fast corner on the routed top, and fails on a negative
slack, on a row that times no path, and on a path between two clocks that no row names.
It then checks the reset domains of the routed netlist (``make check-resets`` runs the
same on the synthesized one). That check fails on any register cleared at once by a reset
of another domain whose output reaches, through logic, a register, clock-gate enable or
RAM input outside that reset, unless the input is the first stage of a synchronizer.


Floorplan
=========

The die is 4,518.2 x 2,230.2 um (2.03:1). The partitions are filled to 62% and the
top's own area to 64%, and the outline below is derived from the synthesized netlists of
the frozen RTL. The floorplan stage derives it anew from each synthesis, so the die was
4,518.2 x 2,268.0 um in release 1.2 and 4,518.2 x 2,234.0 um in release 1.3.

Outline
-------

The placed area of each level is its synthesized cell area, plus the growth from the scan
swap, times the growth that placement and repair add, plus the SRAMs. The top's figure
excludes the partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Synthesized cells
     - 586,871 um2
     - 1,857,496 um2 with scan, growth and RAMs
   * - Scan swap
     - 98,210 um2
     -
   * - Placement growth
     - 1.035
     - 1.04
   * - SRAMs
     - 349,693 um2
     -
   * - Placed area
     - 1,058,752 um2
     - 1,857,496 um2
   * - Utilization
     - 62%
     - 64%
   * - Core area
     - 1,708,860 um2
     - 2,894,000 um2 outside the partitions

The four partitions stand in a row with 20 um channels. Below them runs a sample strip of
22.68 um, and above them the top's band. The partition keeps one row of margin (3.84 um
across, 3.78 um up); the top keeps 19.20 um across and 18.90 um up, which holds its
supply ring. With a partition core of width w and area A, the die is
4 (w + 7.68) + 98.40 um wide, and its height follows from the band that holds the top's
core area across that width. A die of 2:1 needs w = 1,097 um, which we round to the
site grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Core (um)
     - Die (um)
   * - Partition
     - 1,097.28 x 1,557.36
     - 1,104.96 x 1,564.92
   * - Top
     - 4,479.84 x 2,192.40, band 604.80
     - 4,518.24 x 2,230.20

The earlier partition width, 934.56 um (one 784 um SRAM beside a 150 um pin column),
gave a die of 3,836.6 x 2,619.5 um (1.46:1). The floorplan check holds the die within 5%
of 2:1.

Partition
---------

Its sample pins are on the south edge and everything else on the north edge.

- The chunk RAM (784 x 191 um) stands on the south edge in MX, pins up, east-aligned. That
  leaves a west column of 313 um, whose western 150 um hold the sample pins and the port
  registers.
- The state RAM (784 x 191 um) stands on the north edge in R0, pins down,
  west-aligned. That leaves an east column whose eastern 150 um hold all north pins, the
  clock pin included, and the link registers.
- The snapshot RAM (417 x 119 um) stands against the east edge below the state RAM's pin
  field, in R0.
- Signals route on Metal1 to Metal5, with pins on Metal2 and Metal4. The grid is Metal5
  straps crossing the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are the
  partition's supply pins.

Top
---

- The four partitions sit in a row along the south edge, at most 30 um apart, each above
  its own sample pins.
- The top's logic is a band of 0.62 mm along the north edge. From west to east it
  holds the descriptor intake at the west edge, both covariance RAMs, the clock, reset
  and scan pins at the middle, the manifold RAM with the APB pins beside it, and the
  result RAM with the result pins at the east. The snapshot join sits at the middle,
  above partitions 1 and 2.
- The top RAMs stand on the north edge in R0, so their pins face the logic below.
- The top routes signals up to TopMetal1 and carries TopMetal2 straps over the whole die,
  joined to each partition's TopMetal1. Supply is fed at both ends of the TopMetal2
  straps, where the chip's ring meets them.

Paths that cross a partition edge start and end on registers, because OCV on the clock
path that the two sides do not share costs about 0.35 ns there.


Clock tree and skew schedule
============================

``core_clk`` enters at the middle of the north edge. A trunk in the top band reaches each
partition's clock pin within 2.4 ns. Each partition's tree stays within 2.7 ns, and the top's
own registers are balanced to the partitions' registers, within 5.1 ns of the pin. The top
does this by delaying each partition's clock pin (the ``partition`` group of the top's
tree): the pin arrives ahead of the mean of the top's own registers by the partition's mean
register arrival from that pin, at the slow and at the fast corner, so that the registers
of both levels share one mean, from which the port budgets count. Skew stays within 0.6 ns
per domain, over both levels, with the offset groups below aside.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Group
     - Members
     - Intended offset
     - Reason
   * - ``sram``
     - clock pins of all 16 SRAMs
     - -0.25 ns
     - the 512x64's 6.48 ns clock-to-output at the slow corner leaves 0.36 ns without it,
       and its 0.85 to 1.05 ns input hold eases by the same amount
   * - ``loop``
     - stage registers of the power-iteration loop whose next stage has slack
     - +0.2 ns
     - the step's stage count is fixed by the 16-cycle limit, so a long stage borrows from
       the next
   * - ``port``
     - sample capture registers in the partitions
     - +0.2 ns
     - the 5.1 ns input delay leaves 2.7 ns, and the 1.0 ns minimum input delay pays the
       hold

Every offset must be met within +/-150 ps at the slow and the fast corner, and the ``port``
group also against the mean of the top's registers. An offset is
built from buffer delay, and buffer delay at the fast corner is 0.47 to 0.55 of that at the
slow one. An offset d tuned at the slow corner is therefore 0.45 d to 0.53 d short at the
fast corner, and 0.53 d <= 0.15 ns gives d <= 0.28 ns. No intended offset exceeds
0.25 ns for that reason. The SRAM input hold that remains at the slow corner is met with one
delay cell per data pin, within the 2% hold-buffer budget.


Clock gating
============

Release 1.3 clocks each register bank that holds in most cycles of the workload through
``lib_clock_gate`` (the kit's latch-based gate with a test enable), with the bank's load
condition as the gate's enable. The bank's enable multiplexer goes, and its flops load on
every edge of the gated clock.

- Banks with one load condition share a gate. A bank of fewer than about eight flops, or
  one that loads in most cycles, keeps the free clock.
- A synchronous clear or load of a reset value is part of the enable. Asynchronous resets
  stay on the flops. The simulator resets such a flop only on an edge of its clock or its
  reset, so a gated one keeps its power-up value when the reset never falls after power-up.
  At the top, a gate whose bank has an asynchronous reset is therefore also open while that
  reset is asserted. In a partition, a bank with an asynchronous reset keeps the free clock,
  because the partition's reset arrives 4.0 ns into the cycle and its recovery paths are the
  partition's critical paths. A reset term in a gate's enable would load the same net.
- Every enable comes from reset registers or ports, so no enable is unknown after reset.
  The four-state reset run checks this.
- Synchronizer stages and the handshake registers of the crossings keep their clocks.
- ``scan_en`` forces every gate open in ``shift``.
- The gate's clock pin comes before its bank's flops on the tree, so each enable is timed
  at the gate, with the gate's earlier arrival taken from its own slack.
- Placement moves each gate to the mean place of its bank before legalization, and the
  tree's leaves are buffered with ``sg13g2_buf_4``.

The gates of each level, with the registers behind them, their flops, the enable and its
duty on the workload run, are below. The per-instance power of each unit before and after
is in the run record of release 1.3.

.. include:: power/gates_1.3.rst


Scan
====

Scan is full scan, with chains per clock domain so that no chain crosses clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Ports
   * - ``aoa_part``
     - 11 (PART_CHAINS)
     - ``scan_in[10:0]``, ``scan_out[10:0]``
   * - ``aoa_top``, partitions
     - 44
     - ``scan_in[11N+10:11N]`` pass to ``u_partN``
   * - ``aoa_top``, core
     - 14
     - ``scan_in[57:44]``
   * - ``aoa_top``, APB
     - 1
     - ``scan_in[58]``
   * - ``aoa_top``, time base
     - 1
     - ``scan_in[59]``

- A chain holds at most 700 flops. The partition's 7,381 flops at the first placement
  needed 11 chains of 671 (8 chains would have held 923).
- Each clock's flops are cut into chains whose lengths differ by one flop at most, the
  longer ones on the lower bits.
- Chains run from later-clocked groups to earlier ones, or take a lockup latch where they
  cannot, because shift hold pays for every offset of the skew schedule.
- No chain ends on a synchronizer's first stage.
- In ``shift`` all three clock ports run at 25 MHz, the clock gates are forced open by
  ``scan_en``, and the internal resets are held off.

The chains are stitched in the layout, so ``scan_in`` is unread and ``scan_out`` is tied to
0 in the RTL, except the partition bits, which come from the partitions.


Spare cells
===========

Each level carries clusters of spare cells, so that a fix can be made in the metal layers
alone. A cluster holds the cells below. Every input is tied low through a tie cell, but
the flops' ``RESET_B``, which is tied high, and a tie cell feeds at most eight inputs, its
fanout limit in Liberty. Outputs are left open. Every instance and net of a cluster is named
``spare_COLUMN_ROW_*`` after its grid point. The mix is one table in the placement library
(``spare_mix`` in ``flow/lib/spares.tcl``), and the tie cells follow from it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Per cluster
     - Connection
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_or2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_buf_2``
     - 1 each
     - inputs low, output open
   * - ``sg13g2_and2_1``
     - 2
     - inputs low, output open
   * - ``sg13g2_antennanp``
     - 2
     - pin ``A`` open
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``D`` low, ``RESET_B`` high, ``CLK`` on ``core_clk``, ``SCE`` on ``scan_en``,
       ``SCD`` and ``Q`` in a core chain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - 24 low inputs and 1 high one
   * - Cluster
     - 18 cells
     - 215.9 um2

The mix was sized by a dry run of the one change that is known, the per-count clear of
ERRORS (runs/2026-12-23-spare-dry-run.rst). On the 1.1 top it takes two NAND2, two AND2 and
one buffer from the three clusters nearest the ERRORS registers. A first mix of 24 cells
(two flops, two buf_4, two of each two-input gate) took 1.95% of the partition's cell area
and 1.47% of the top's, against the 1% budget, and was cut to this one.

The spare flops are scan flops with reset, like every flop of the design after the scan
swap. They sit on their nearest leaf of the core clock and in a core chain, so that full
scan holds and shift tests them. The gates, tie cells and diodes are kept from repair
(``set_dont_touch``), and the flag stays in the database through the clock, routing and
ECO stages. The flops are not, since the tree builder does not take a flop that is kept
from repair (ODB-0370).

Grid
----

The clusters are inserted after global placement and before scan stitching, on a grid over
the box that the level's registers span: the partition's core and the top's band. No
register should lie farther than 150 um from a full cluster. With pitches px and py no point
of the box is farther than sqrt(px^2 + py^2) / 2 from a grid point, and we take the fewest
points for which that is at most 140 um. The other 10 um are kept for legalization and for
clusters moved off the RAMs. A grid point where no cluster fits in free rows is moved to the
nearest free rows within half a pitch, or dropped where there are none, as under the
partition's chunk RAM and the top's RAMs. A cluster is packed into rows 19.2 um wide, which
fits the 19.7 um gaps between the top's RAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Grid, points
     - 5 x 9 over 1,081 x 1,545 um
     - 25 x 4 over 4,463 x 857 um
   * - Pitch
     - 216.1 x 171.6 um
     - 178.5 x 214.3 um
   * - Clusters (dropped grid points)
     - 42 (3)
     - 65 (35)
   * - Spare cells, area
     - 756, 9,068 um2
     - 1,170, 14,034 um2
   * - Share of the cells before them
     - 1.26%
     - 0.97%
   * - Utilization as placed, with and without spares
     - 62.7%, 62.2%
     - 65.9%, 65.4% of the top's own area
   * - Register to nearest full cluster, mean and worst
     - 72.9 um, 141.0 um
     - 73.4 um, 140.8 um

The figures are those of ``make signoff`` on release 1.1 (placement log, floorplan and
layout checks). The partition's 42 clusters take 1.26% of its cells, slightly over the 1%
budget, since its grid is set by the distance and not by the area. Fewer clusters would
leave the farthest register about 185 um from one. The placed utilization stays within the
floorplan check's 3 points of the target at both levels.

Exceptions
----------

The spares add cells that do nothing until a fix uses them. Each kind of exception, and how
the checks treat it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Reason and treatment
   * - Gates with tied inputs and open outputs
     - A fix cuts an input from its tie net and connects the output. An open output is no
       net, so sign-off's structure check finds no constant output, and the tie nets hold
       no more than the tie cell's fanout of 8. No entry is needed.
   * - Diodes with pin ``A`` unconnected
     - A rerouted net whose antenna ratio grows is mended by wiring a diode to it. An
       unconnected pin is no net and gives the electrical and structure checks nothing to
       judge. No entry is needed.
   * - Spare flops with ``D`` tied low
     - With ``scan_en`` at 0 nothing reads them, and in shift they are ordinary chain
       members. Their ``D`` is a constant and no spare pin is an unconstrained endpoint,
       at either level or in flat timing, in either mode.
   * - Spare flops without a partner in the synthesized netlist
     - The register-by-register proof of the routed top against its synthesized netlist
       removes from its copy the spare cells that reach only scan data inputs, and refuses
       a spare that drives logic. The proofs against the RTL and sign-off's own equivalence
       check pass without any setting.


Sizes and margins
=================

Lane cycles
-----------

A packet-chunk is 8 samples x 3 bins = 24 cycles, and 40 slots x 24 = 960 of the 1024
cycles of a window. The other 64 cycles cover the lane pipeline's fill and the prefetch of
the first slot.

RAM loads
---------

Loads are counted per 24-cycle frame.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - LANES
     - SLOTS
     - ``u_chunk_ram``, (6 + 4 LANES) / 24
     - ``u_state_ram``, 5 LANES / 24, plus opens
     - ``u_state_ram`` words in use
   * - 1
     - 40
     - 42%
     - 21%
     - 120
   * - 2
     - 80
     - 58%
     - 42%
     - 240
   * - 3
     - 120
     - 75%
     - 63%
     - 360
   * - 4
     - 160
     - 92%
     - 83%
     - 480

The pairing store, with the odd channels held for one pass, keeps the chunk RAM's write
load at one word every 4 cycles in every pass. Writing each sample as a masked half word
instead would take 12 cycles of the frame for writes and fill it completely at
LANES = 3.

``u_snap_ram`` takes at most 3 words per lane per 24 cycles. At the top, 204 entries of 5
words use 1,020 of the 1,024 words of the two covariance RAMs, and 204 is the largest
count that fits.

Deadline
--------

All packets that end in one symbol must be reported within 600 us, which is 76,800 core
cycles, counted from the end of the symbol's last chunk to the last result on ``res_data``. The search sets the pace at about 264 cycles a packet (two packets per sweep of
about 530 cycles), and the eigen engine (at most 12 x 16 = 192 cycles a packet) overlaps
it. The estimate below is from the plan's cycle budget, and the measured figure comes from
the workload run of the testbench (``FIGURE report_cycles``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - LANES
     - Packets
     - Estimate
     - Measured
   * - 3
     - 120
     - 60 sweeps + 2,000 cycles for the last chunk and the snapshots = 33,800 cycles,
       264 us (44%)
     - from the workload run
   * - 4
     - 160
     - 80 sweeps + 2,000 cycles = 44,400 cycles, 347 us (58%)
     - not run

Entries and result queue
------------------------

A burst of SLOTS packets that end together holds SLOTS entries until the search reaches
them, which takes up to about 264 us (33 chunks). That leaves 84 entries (at LANES = 3)
for packets opened during the report window, and further descriptors wait until results
free entries. The ended list (256 positions) can hold every entry at once.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Ports
     - External delay
     - Left inside the block
   * - ``smpN_*``
     - 5.1 ns max, 1.0 ns min
     - 7.8125 - 5.1 = 2.7 ns. The ``port`` offset adds 0.2 ns, so 2.9 ns less the 0.23 ns
       uncertainty is left for the pin-to-register path. Hold has 1.0 - 0.2 - 0.05 =
       0.75 ns.
   * - ``desc_*``
     - 3.52 ns (45%)
     - 4.29 ns
   * - ``res_*``
     - 3.91 ns (50%)
     - 3.90 ns
   * - ``apb_*``
     - 8.0 ns (40%)
     - 12.0 ns
   * - ``tbase_sync``
     - 12.5 ns (40%)
     - 18.75 ns

The partitions' own port budgets are derived from these by the constraints, since every
partition port other than the samples starts or ends on a register at both levels.

SRAM read
---------

The 512x64's clock-to-output is 6.48 ns at the slow corner. Of the 7.8125 ns period, the
0.23 ns setup uncertainty, 5% OCV on the macro's arc (0.32 ns), and the capture register's
setup with the wire from the macro's pins (about 0.42 ns, an estimate until placement)
leave 0.36 ns. The ``sram`` offset of -0.25 ns raises this to 0.61 ns. Read data is
therefore captured in a register with no logic in front of it, and SRAM inputs come from
registers.

Hold buffers
------------

The SRAMs' input hold at the slow corner is 0.85 to 1.05 ns, and the ``sram`` offset eases
it by 0.25 ns. One delay cell (about 16 um2) on each address, data, mask and control pin
that is not tied is about 200 cells in a partition and about 300 at the top. At the plan's
cell counts and an average cell of about 20 um2, that is below 1% of either level's cell
area, against the 2% budget. The routed layouts give the real figure.

IR drop
-------

The static IR-drop limit is 3% per rail. The partition's drop from its TopMetal1 pins to
its cells adds to the top's drop from the ring to those pins, so the limit is shared out
as 1.0% in a partition and 2.0% at the top (12 mV and 24 mV of the 1.2 V supply). The top
takes the larger share because its TopMetal2 straps carry the current of all four
partitions across up to half the die's width.



Partition port budgets
----------------------

The partition's budgets are derived from the top's. The open and snapshot links,
``chunk_tick`` and the reset fan-out start and end on registers at both levels. After the
0.23 ns setup uncertainty and about 0.35 ns of variation on the clock branches that the
two levels do not share, each side of such a link gets (7.8125 - 0.23 - 0.35) / 2 = 3.62
ns. The partition's port delay is the other side's share plus the 0.35 ns, rounded to
4.0 ns maximum and 0.0 ns minimum, for inputs and outputs. The sample ports take the
top's 5.1 ns plus 0.2 ns for the top's port buffer and the short wire from the south pins,
so 5.3 ns maximum and 1.0 ns minimum. In shift, every port gets 16 ns of the 40 ns period,
and the samples keep their 1.0 ns minimum, since the same drivers feed them in every mode.

Data slew limit
---------------

Data nets at both levels are held to 0.75 ns of slew, in the constraints of every mode
(``set_max_transition``) and in sign-off (``max_slew_ns``). Without it only the library's
2.51 ns applies, which is a third of the period. The figure follows from the period and
from the slews at which the slow library is characterized.

- A tenth of the 7.8125 ns period is 0.78 ns.
- The delay tables are characterized at input slews of 0.019, 0.097, 0.174, 0.329,
  0.641, 1.263 and 2.507 ns, and the flops' setup and hold tables at 0.019, 0.516, 1.263
  and 2.507 ns. Above 0.641 ns every delay is interpolated across a step of 0.62 ns, and
  above 0.516 ns every flop constraint across one of 0.75 ns.

We take 0.75 ns, under a tenth of the period and within the first fifth of the step
above 0.641 ns, where an interpolated delay stays close to a characterized one. Clock
pins are held tighter (0.15 ns at the typical corner in sign-off, 0.20 ns below offset
cells in the flow), so the limit binds only data nets.

Sizing
======

The counts below come from the synthesis of the RTL at commit 514b828 (flow run of the
placement records in runs/), at the slow corner with registers kept. The plan's
estimates were 25,000 cells per partition (including about 2,500 for the pairing store)
and 34,000 at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Plan estimate
     - Synthesized cells
   * - ``part_lane`` with its rotator, three lanes
     -
     - 25,300
   * - ``part_finish`` (shared by the lanes)
     -
     - 3,200
   * - ``part_tracker``
     -
     - 3,000
   * - ``part_sample_in`` (pairing store of 2,304 flops)
     - 2,500
     - 2,800
   * - ``part_snapshot_fifo``
     -
     - 300
   * - ``aoa_part``
     - 25,000
     - 35,305 (6,753 flops)
   * - ``top_eigen`` (14 multipliers are 17,000 of it)
     -
     - 29,800
   * - ``top_search``
     -
     - 23,900
   * - ``top_covariance``
     -
     - 13,200
   * - ``top_snapshot_join``
     -
     - 7,200
   * - relay stations (eight links)
     -
     - 3,100
   * - ``top_descriptor``
     -
     - 3,000
   * - ``top_timestamp``
     -
     - 3,000
   * - ``top_apb_regs``, ``top_result_queue``, ``top_time_base``, ``top_reset``
     -
     - 3,000
   * - ``aoa_top`` without the partitions
     - 34,000
     - 86,696

LANES stays at 3. The partition was also synthesized at the other accepted values, from a
copy of the package with the same script and constraints (``make lanes`` at commit
f3a1413, run record "aoa_part at LANES = 1, 2 and 4"):

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - LANES
     - Cells
     - Area with the three SRAMs
     - Slow-corner estimate
   * - 1
     - 16,911
     - 687,844 um2
     - met, +0.09 ns
   * - 2
     - 25,791
     - 816,300 um2
     - met, +0.10 ns
   * - 3
     - 35,486
     - 949,240 um2
     - met, +0.08 ns
   * - 4
     - 46,198
     - 1,089,492 um2
     - missed by 1.11 ns

A lane with its rotator is about 8,500 cells and 1,089 registers. Two lanes come nearest to
the 25,000 estimate, but carry only 80 packets, and the sustained workload (120 packets
ending in one symbol) is an exit criterion. At LANES = 4 synthesis builds the lane once for
all four places, each lane grows to 8,959 cells, and the lane's path from ``bin_count`` to
the table index ``a_index`` misses the clock (0.83 ns at high effort). That path, or the
way the lanes are built, has to change before LANES = 4 is laid out. Full-slot simulations at LANES = 1 and
4, every lane holding its 40 packets, match the reference model.

At LANES = 3 the partition is 41% over the plan's estimate and the top 2.5 times, which is
within the 1.5 times of the planned cells that the sign-off size check allows for the
partition (50,000 planned) and 1.27 times the top's 68,000. The top's multipliers set its
size: the eigen engine needs 4 complex and 2 real multipliers to keep a step within 16
cycles, and the search 4 complex multipliers and 2 squarers to score two packets per
sweep, which the deadline at LANES = 4 needs.

The outline that these sizes give is derived in the Floorplan section.


RTL freeze
==========

The RTL is frozen at commit 68f2235: the files in ``rtl/`` stand as they are at that
commit, and the outline above comes from their synthesis. A later change to ``rtl/`` needs
a reason from a sign-off report, a review finding or a failing test, and is listed in this
section with that reason. The changes:

``f14fed6``, result queue (``rtl/top_result_queue.sv``)
    Reason: the top's placement timing report. Synthesis shared the queue's use of each
    remote valid with the source's own handshake logic, so ``ended_ready`` ran out to the
    covariance unit and back (-1.918 ns at placement) and the time stamp's state ran out
    to the queue and back (-1.114 ns). The queue now takes ended entries and results in
    the cycle after their handshake, from registered copies of the valid and the ready,
    and sends every ready from a register. Both loops are gone; the bench's results are
    unchanged, with 120 packets in 34,101 cycles where there were 33,978.

``1e0f74f``, eigen engine (``rtl/top_eigen.sv``)
    Reason: the sign-off RTL check's report, which failed all 604 partial-product
    registers of ``u_eigen.g_cmul*``. Each multiplier's operand selects (rescale, column)
    were two unpacked arrays of four equal registers, which that check read with their
    elements in the opposite order, so it paired each multiplier with another one's
    select. They are now scalars of each multiplier's own generate block. The synthesized
    netlist is the same but for twelve register names, and the check passes with no
    retimed entry.

``d2023bb``, descriptor intake (``rtl/top_descriptor.sv``)
    Reason: a failing test, the bench's ``begin_edge`` run (review finding DR-3). The
    intake judged the begin rule from the chunk count one cycle after the transfer, so a
    descriptor taken in the last cycle of a chunk was judged from the next chunk, and a
    packet whose symbol began exactly two chunks after its send chunk came back late. The
    intake now registers the chunk number at acceptance and judges from it.

``eco/errors_clear``, ERRORS clear per count (``rtl/top_apb_regs.sv``, release 1.2)
    Reason: the gateway firmware logs late descriptors and link errors on different
    schedules, and a write that clears both counts loses one of them. Release 1.2 clears
    each count on its own bit (Error counters, above). In release 1.2 the change was a
    patch that make applied to a copy of the sources, with the bench and reference model
    changes, so that ``rtl/`` still built release 1.1, whose base layers the 1.2 layout kept.

Fold of release 1.2 (``rtl/top_apb_regs.sv``, ``tb/aoa_harness.sv``, ``model/``, ``tests/``, release 1.3)
    Reason: release 1.3 is a full-layer spin with 1.2's function. The release 1.2 RTL,
    model and bench patches are applied to the sources themselves, the bench's
    ``+test=errors_clear`` run joins design.json, and the patches leave the tree.
    ``make signoff`` builds release 1.3 only; release 1.2 is rebuilt from the commit of its
    layouts (README, release history).

Clock gating of holding banks (release 1.3)
    Reason: sign-off's per-instance power of release 1.2 (59.8 mW per partition, 299.3 mW
    at the top with the partitions) spent about 70% of each level's power in flops and
    their clock tree, and the table of holding banks (doc/power/banks_1.2.rst) found 2,573
    flops per partition and 4,594 at the top that change in under a quarter of the
    workload's cycles. Every unit gets ``scan_en``, and the banks of the lanes, the tracker,
    the finish unit, the snapshot FIFO, the relay stations, the snapshot join, the time
    stamp, the descriptor intake, the result queue, the APB registers and the time base
    are clocked through gates (Clock gating, above). Every bench run passes unchanged.

Pairing store written in place (``rtl/part_sample_in.sv``, release 1.3)
    Reason: the same power table. The store's two delay lines moved every stored sample on
    every shift (575.6 flops clocked per cycle on the workload). Each sample is now written
    once into its own entry under a gate per entry (12.0 flops per cycle), at the cost of
    the read multiplexers (Sample intake and the chunk RAM, above).

Reset banks off the gates (``rtl/part_*.sv``, ``rtl/top_*.sv``, release 1.3)
    Reason: the record run of 9b79337 failed the top's gate-level runs (partitions as RTL)
    on one random power-up state in four. A partition's reset came from a synchronizer
    that had powered up at 0, so it never fell, and the flops with an asynchronous reset
    behind nine of the partition's gate sites kept their power-up values (tracker slot
    flags, lane starts and window, snapshot FIFO pointers, finish and lane valid bits,
    chunk count). The simulator resets such a flop only on an edge of its clock or its
    reset. The same RTL failed 5 of 6 random power-up states of the bench's workload run in
    Verilator, and release 1.2 passed the three of those states that were tried. In the
    partitions these banks are back on the free clock with their 1.2 enables (eight gates
    fewer). With a reset term in those gates' enables instead (39eab19), the partition's
    flow ended at -0.096 ns on its reset recovery paths, whose net then fed the gates too.
    At the top, each gate whose bank has an asynchronous reset
    also opens while that reset is asserted (14 gates), as the time stamp's gates already
    did. The function after reset is unchanged.

``f1d193a``, eigen start vector (``rtl/top_eigen.sv``)
    Reason: a failing test, the eigen unit bench's rank-one vectors with antenna 0 silent,
    which came back weak with the vector left at the start (38 of 400 vectors of seed 1).
    Row and column 0 of R were zero, so the fixed start (16384, 0, 0, 0) gave a zero
    product in every step, and such a packet had no bearing. The start now goes to the
    antenna of the largest diagonal term (Eigen step, above), loaded in the cycle before
    the first step from the held terms. No register is added or renamed, and the step
    schedule is unchanged. Three workload results move by one row between near-tied
    neighbours, and the ``low_bits`` case was regenerated around the new vectors.

``3d4ce6c`` and ``dc9b44d``, begin chunk (``rtl/aoa_pkg.sv``, ``rtl/top_descriptor.sv``, ``rtl/part_tracker.sv``)
    Reason: a failing test, the partition unit bench's ``far`` case and the bench's
    ``begin_edge`` run. The open message carried only begin[15:0], which the partition
    read as a signed 16-bit distance, so a start 2^15 to 2^16 - 1 chunks ahead was opened
    late and one 2^16 + d ahead was tracked d chunks ahead. The message now carries the
    whole 20-bit begin chunk, with the spreading factor and the peak bin in one field
    (Slot tracking, above), and the partition's late rule is a signed 20-bit compare. The
    intake also computes signed20(start - c_now) - 2 in 21 bits, since a start exactly
    2^19 - 1 chunks behind c_now wrapped round as ahead.

``32ffb12``, MAN_HI read-back (``rtl/top_apb_regs.sv``)
    Reason: a failing test, the APB unit bench and the bench's ``core_reset`` run. MAN_HI
    read the write word, which is loaded while a write waits for a sweep, so a write that
    an APB reset dropped still changed what MAN_HI read. MAN_HI is now a register of its
    own, loaded when the manifold RAM takes the word.

``1c32286``, anchor and ratio window (``rtl/top_apb_regs.sv``, ``rtl/top_timestamp.sv``)
    Reason: a failing test, the time-base unit bench and the bench's ``timebase`` run.
    Every CTRL write restarted the window, and the anchor moved only at the end of a
    window that ran W chunks without a restart, so CTRL writes closer together than W
    chunks held the anchor back for good. Only a write that changes w restarts the window
    now, and the anchor is the window start, moved at every window end and every restart
    (Time stamp, above).

``c50ef52``, reset-domain crossings (``rtl/aoa_top.sv``, ``rtl/top_reset.sv``, ``rtl/top_apb_regs.sv``, ``rtl/top_time_base.sv``)
    Reason: the reset-domain check of ``make check-crossings``, which found 13 registers
    cleared at once by another domain's reset whose outputs reached registers, clock-gate
    enables or the manifold RAM of another domain. Both handshakes are four-phase, each
    side cleared only by its own reset, and another domain's reset reaches a side only
    through a synchronizer (Clocks, resets and crossings, above).
