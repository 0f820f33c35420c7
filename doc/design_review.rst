=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone,
by working concrete cases through it. Only faults shown by a failing case were kept.
DR-1 to DR-12 are that review's findings. A second pass over the fixed plan found the
cases FP-1 to FP-6. The plan and the specification carry every fix below. DR-13 to DR-17
come from the review of the spare-cell and metal-only ECO plans after release 1.0, and
DR-18 from the review of the power plan of release 1.3. DR-19 and DR-20 concern the start
vector of the power iteration after release 1.3. Each is listed in a table of its own at
the end.

Bench runs are the testbench's plusargs (``+test=NAME``). The SF12 run lasts about 4.2
million cycles (326 s in Verilator), so it runs only in ``tests/run_bench.sh --long`` and
not among the sign-off bench's runs. The relay test is ``tests/relay/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An SRAM clock offset of -0.5 ns built from buffers shrinks to -0.24 to -0.28 ns at
       the fast corner, which misses the +/-150 ps window.
     - high
     - No intended offset exceeds 0.25 ns, and ``sram`` is -0.25 ns. The SRAM data hold
       left at the slow corner takes one delay cell per data pin.
     - the flow's skew-schedule report on the routed layouts at the slow and fast
       corners, and its hold-buffer area per level
   * - DR-2
     - A 16-bit multiply in one stage arrives 0.08 ns late even with 0.3 ns of borrowed
       clock, and the rescaled vector feeding the next product has nothing to borrow
       (-0.38 ns).
     - high
     - Every multiplier has two pipeline stages, and the multiplier offset group is
       dropped. The step schedule is written out within 16 cycles.
     - placed slow-corner timing of the multiplier paths, and the RTL assertion that each
       power-iteration step ends within 16 cycles (every bench run)
   * - DR-3
     - A slot that starts when its open arrives starts a symbol later in a partition
       behind one more relay station. The headers still match, and the covariance mixes
       different symbols.
     - high
     - The top sends an absolute begin chunk at least two chunks ahead, every partition
       acts on it, and a late open is flagged.
     - the relay test (different relay counts on the four links give identical results),
       and ``+test=exhaust`` (a descriptor taken 3 cycles before its send chunk ends, the
       latest that the two-chunk margin of the begin rule allows at the top). An open in
       the very last cycle before its begin chunk reaches a partition only through its own
       unit bench, whose opens come one chunk ahead; that exact cycle is not yet tested.
       Late opens, which the top never sends, are tested by the partition bench's case
       ``held`` (one joining a symbol midway, one whose range has passed)
   * - DR-4
     - Two state words that also hold a chunk and a symbol counter leave 18 bits per
       accumulator, while a full-scale SF12 symbol needs 27 bits and even SF5 needs 20.
     - high
     - Chunk-in-symbol and symbol index are derived from the chunk counter and the begin
       chunk, so the state words hold six 21-bit accumulators, and the rotator output is
       scaled with rounding (see FP-6).
     - the SF12 run of ``tests/run_bench.sh --long`` against the model with a full-scale
       tone and with a weak tone in noise, the partition unit bench's SF12 case, and the
       model's figure of the SF12 loss
   * - DR-5
     - At a fixed 256 ticks per chunk, 20 ppm between the oscillators puts an SF12 packet
       of 20 symbols (81,920 chunks) 419 ticks (13 us) off.
     - high
     - The top measures ticks per chunk over 65,536 chunks (shorter windows selectable)
       and converts with that ratio. The specification derives the remaining error.
     - ``+test=timebase`` with the time base off nominal and a short window, against the
       model
   * - DR-6
     - Clearing the Gray count on ``tbase_sync`` or on a reset changes many bits on one
       edge, and a chunk tick in the next few core cycles latches any mix of old and new
       bits.
     - high
     - The counter runs free and is never cleared by ``tbase_sync``, which captures the
       count and hands it over by handshake. The core does not latch while it sees the
       time-base reset, and a stamp across such a reset is flagged.
     - ``+test=domain_resets`` with ``tbase_sync`` and ``tbase_rst_n`` at every phase
       against the chunk tick, and the RTL assertion that the synchronized count steps by at most one
       except across a reset
   * - DR-7
     - The neighbor magnitudes travel only in the last snapshot, so the time fraction of
       the 120th packet of a burst would be computed about 490 us late.
     - high
     - The fraction is computed at the last snapshot set and stored in the covariance
       entry.
     - ``+test=workload``, time stamps of the last packets of the burst against the model
   * - DR-8
     - With one allocation held until the search reaches it, the last slot of a
       120-packet burst frees about 495 us later and new packets wait. At LANES = 4 the
       burst takes 676 us, past the deadline.
     - high
     - Tracking slots (freed at the last snapshot) and covariance entries (freed after
       the search) are allocated separately, ended packets wait in order, and a sweep
       scores two packets.
     - ``+test=workload`` (new packets opened in the report window are tracked from their
       begin chunk, and ``FIGURE report_cycles`` against 76,800)
   * - DR-9
     - Toggle handshake after a reset of one side. A core reset alone makes the core
       replay the last APB write, an APB reset alone makes it write 0 to address 0, and a
       write started during a core reset leaves PREADY low for good.
     - high
     - Four-phase handshakes whose sides are cleared by their own resets alone. A reset
       of one side withdraws its request or acknowledge, which the other side sees
       through its synchronizer. An access during a core reset ends with PSLVERR.
     - ``+test=core_reset`` and ``+test=domain_resets`` (each reset alone in
       mid-transfer, at every cycle of the handshake, and an access in the first cycle
       after each reset), ``+test=all_resets``, the APB unit bench, and the reset-domain
       check of ``make check-crossings``
   * - DR-10
     - The two samples of a chunk RAM word arrive 128 cycles apart, which needs a holding
       store of 1,536 flops that the budget did not show. Masked half-word writes instead
       fill all 24 cycles of the frame at LANES = 3.
     - medium
     - The pairing store is planned in ``part_sample_in`` and counted in the partition's
       area, and the partition is sized from synthesis.
     - cell count by unit at the first synthesis (specification, Sizing), and the RTL
       assertion that the chunk RAM never has two accesses in one cycle
   * - DR-11
     - A partition clock pin at the middle of the north edge sits over the 784 um state
       RAM, and about 120 north pins crowd into 155 um beside it.
     - medium
     - The state RAM is west-aligned, and the north pins, the clock pin included, stand in
       the east column. The partition tree is balanced from there.
     - the floorplan check (pin sides, macro orientation), the placed picture, and the
       insertion delay from the routed layout
   * - DR-12
     - A manifold of 512 x 64 bits mapped directly takes 4 KB, the whole 12-bit APB
       address space.
     - medium
     - The manifold is reached through an address register and two data registers.
     - ``+test=manifold`` (loading during a search, with the outcome that the interface
       specification gives)
   * - FP-1
     - With results allocated at packet end, a result port held low fills the result
       queue, which stops the covariance unit and the join. The snapshot FIFOs then
       overflow, because the lanes cannot wait.
     - high
     - The ended list (256 positions for 204 entries) is kept apart from the result ring,
       so a full ring holds only the search. Descriptors wait while the ring has no room
       for an error result.
     - ``+test=random`` with ``res_ready`` held low in bursts, ``+test=exhaust`` with the
       result queue held full for 16 chunks, and the RTL assertion that the snapshot FIFO
       never overflows
   * - FP-2
     - 204 entries with 3 of their 5 words in one RAM need 612 words there. Entries from
       170 on wrap around and overwrite entries 0 to 33.
     - high
     - Words are split by entry parity (3 + 2 for even entries, 2 + 3 for odd), which
       puts 510 words in each RAM.
     - the covariance unit bench with all 204 entries in use, the RTL assertion that
       addresses stay below 510, and ``+test=exhaust``
   * - FP-3
     - Chunks counted from reset put the chunk boundary wherever the reset ends, for
       example with channel 37 on the ports, and the demodulator has no way to know our
       chunk numbers.
     - high
     - Chunk 0 starts at the first channel-0 sample after reset, and ``desc_chunk``
       gives the demodulator the block's numbering.
     - ``+test=core_reset`` (core reset released while channel 37 is on the ports), and every
       run, which sends descriptors by ``desc_chunk``
   * - FP-4
     - A chirp at peak bin b wraps from the top of the band to the bottom at chip N - b.
       A reference without the wrap dechirps the rest of the symbol at the wrong
       frequency, which spreads a high bin's energy and spoils its bearing and fraction.
     - high
     - The reference frequency is lowered by 125 kHz from chunk N - b of each symbol (the
       wrap term of the phase).
     - ``+test=random`` (high bins near N, against the model), and the partition unit
       bench at SF7 with a high bin
   * - FP-5
     - With a 64-entry pairing store every pair is written in the odd passes, two words
       every 4 cycles there. With the lanes' reads that is 24 accesses in the 24-cycle
       frame at LANES = 3 and 28 at LANES = 4.
     - medium
     - Odd channels hold both samples and write in the next pass, so every pass has one
       write every 4 cycles. The store grows to 64 + 32 entries.
     - the RTL assertion that the chunk RAM never has two accesses in one cycle and
       serves every scheduled one (every bench run)
   * - FP-6
     - A fixed SF-dependent scaling either drops a weak SF12 packet's signal to a few
       bits or overflows a strong one, and one scale cannot suit four antennas at
       different levels.
     - high
     - Each slot has a shift code g (shift 0, 3, 5, 7) raised at a chunk end before any
       accumulator can overflow. The snapshot carries its exponent, and the join aligns
       the four antennas.
     - the SF12 run of ``tests/run_bench.sh --long`` (full-scale and weak SF12 tones), the
       partition unit bench's raise and SF12 cases, the RTL assertion that no
       accumulator leaves 21 bits, and the model's 21-bit check over a full-scale SF12
       symbol

Spare cells and the metal-only ECO
==================================

The spare-cell plan of release 1.1 and the plan of the metal-only ERRORS change (release
1.2) were reviewed after release 1.0. Rows DR-15 and DR-16 are fixed in 1.1 by what the
spare mix and the release records hold, and the checks that use them ran with the 1.2 ECO
(runs/2026-12-24-errors-eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Spare flops on no scan chain fail the scan chain check, the register-by-register
       equivalence finds no partner for them in the synthesized netlist, a protected
       spare flop stops the tree builder, and one with a tied clock is an unclocked
       endpoint. One tie cell on many spare inputs breaks the fanout limit of 8.
     - high
     - Spare gates are kept from repair. Spare flops are left free, clocked from the
       core clock's nearest leaf and stitched into the chains. Each own check treats the
       spares with a written reason, and a tie cell feeds at most eight inputs.
     - the scan shift through every chain, the equivalence runs and the layout check on
       the 1.1 layouts (``make signoff``), and the spare check failing on a layout with
       one cluster removed (runs/2026-12-23-spares.rst)
   * - DR-14
     - Both levels already place at 62.0% and 64.0% in an outline without headroom, so
       spares at 2% of the cell area move utilization off its target.
     - high
     - The spares take about 1% of each level's cell area, the planned utilization stays
       62% and 64%, and the placed figure with spares stays inside the floorplan check's
       band. README gives it with and without spares.
     - the floorplan check on the 1.1 layouts (``make signoff``)
   * - DR-15
     - The router moves neighbouring wires and clock trunks during an ECO, so the
       rerouted nets exceed what the change needs and the clock arrivals move away from
       the table that the chip's tree was balanced to. With no cell added, an antenna
       on a rerouted net has no diode.
     - high
     - Antenna diodes are part of every spare cluster (1.1). The ECO holds untouched nets
       as they are, splices in only the changed nets and compares every clock pin's
       arrival with 1.1's (1.2).
     - the spare counts of the layout check (1.1); the ECO's frozen figures (16 nets
       rerouted, no cell added, moved or resized) and its clock-arrival comparison at
       both corners (within 0.71 ps), with no antenna on a rerouted net (1.2)
   * - DR-16
     - Nothing ties the ECO's start to the released base layers. build/ is rebuilt from
       scratch, so a changed tool or step would give another 1.1, and the metal-only
       claim would be proved against it.
     - high
     - At release 1.1 each level's placed cell list and a digest of its GDS base layers
       are committed (``make fingerprint``, signoff/fingerprint/). The ECO first holds
       the rebuilt start to them.
     - the committed fingerprint (1.1); the fingerprint check at the start of the ECO's
       make target, which passed on the rebuilt 1.1 of the release's ``make signoff`` (1.2)
   * - DR-17
     - The clear of ERRORS has more loads than the fanout limit, so it sits behind a
       buffer tree or a per-bit decode, and the change may need more gates than one
       cluster holds. The test list missed the likeliest wiring mistake, an event on the
       count that is not cleared, in the write's cycle.
     - high
     - The spare mix is sized by a dry run of the ERRORS change on the 1.1 candidate top.
       The bench adds that event case, a write with neither bit during an event and a
       clear at saturation.
     - the dry run (``make spare-dry-run`` at 4912d4e, runs/2026-12-23-spare-dry-run.rst); the
       bench's ``errors_clear`` run on the patched RTL and, in sign-off's gate-level runs,
       on the ECO netlist (1.2). A link error in the cycle of a bit-0 write is not placed
       exactly from the ports.


Power recovery
==============

The plan of release 1.3 (power recovery at the sustained workload) was reviewed before its
RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The plan counted on SRAM chip enables, but every SRAM of 1.2 is already enabled
       only for an access: the chunk RAM's 3.8 mW is 32 M writes/s of the sample stream at
       80 pJ and about 18 M lane reads/s, against 8.8 mW if it were enabled every cycle.
       The goals of 9.8 mW per partition and 9.9 mW at the top would rest on means that
       give nothing.
     - medium
     - SRAM enables leave the plan. A table of the holding banks (flops, load condition,
       duty on the workload) is written before the RTL changes and shows where gating and
       the in-place store save.
     - the bank table of the 1.2 RTL on the workload (doc/power/banks_1.2.rst: 2,573
       holding flops per partition, 4,594 at the top); sign-off's per-instance power of
       the SRAMs and of each unit on 1.3 against 1.2 (runs/2026-12-24-power-recovery.rst)


Eigen start vector
==================

The fixed start vector of the power iteration failed after release 1.3 on a packet with
antenna 0 silent. The start that replaced it was worked through the cases below before its
RTL change.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Antenna 0 silent and antennas 1 to 3 with the steering vector of row r. Row and
       column 0 of R are zero, so the start (16384, 0, 0, 0) gives R v = 0 in all 12
       steps, and the result is weak with the row nearest the start, whatever r is. A
       fixed start with four nonzero components fails the same way on a steering vector
       orthogonal to it, such as (1, j, -1, -j) against (1, 1, 1, 1).
     - high
     - The start is 16384 at the antenna of the largest diagonal term, the lowest on a
       tie, chosen in the cycle before the first step. That term is positive in every
       covariance that is not zero.
     - the eigen unit bench's rank-one cases with antenna 0, 1, 2 or 3 silent, which also
       hold the model's vector to the known principal one, and the model's test of four
       rows with each antenna silent
   * - DR-20
     - Two sources of comparable power. For R = 3 u1 u1^H + 2 e0 e0^H with
       u1 = (0, 1, 1, 1)/sqrt(3), R00 = 2 is the largest diagonal term and e0 is an
       eigenvector, so the iteration returns e0 (not weak) in place of u1. Near such a
       case the start has a small component along u1, and 12 steps may not reach it.
     - low
     - None. The design assumes one source a packet, and for R = g g^H with noise on the
       diagonal the largest term is at the antenna where g is largest in magnitude, so the
       start has a component along g. We found no single start that suits every R within
       12 steps of 16 cycles.
     - the model's expected failure ``test_eigen_start_orthogonal_to_principal``
