=====================
aoa_top mutant check
=====================

The first mutant check of aoa_top caught 21 of the 30 mutants drawn over all modules,
against a bar of 26, and 19 of 20 in control logic. Most survivors were single bits deep in
the arithmetic. In the nine bench runs every angle was won by a clear margin and every time
fraction was far from a rounding step, so a wrong low bit in the eigen engine, the search
or the peak sum never reached a port. The time base also never counted past 2^19 ticks
(16.4 ms), so Gray bit 19 was always 0.

We added the case ``low_bits`` and its run ``+test=low_bits`` (bench and cases at 34e66c4):

- Five packets, each with two manifold rows of its own whose exact scores tie or nearly
  tie. The packets were picked from random ones whose eigenvector changes when one bit of
  an eigen partial product is wrong, and the rows are chosen by the generator so that the
  exact result takes the first row and each of these faults takes the second.
- Two packets on one channel that cancel on antennas 0 to 2. The peak magnitude sum is
  then that of antenna 3 alone, whose smaller component has bit 13 set. A time base of
  16 ns (500 ticks a chunk) with a 16-chunk window makes a fraction step worth 3.9 ticks.
- The time base runs 2^19 ticks before the core leaves reset. The bench stops the core and
  APB clocks meanwhile, which still costs about 11 s of the run's 11.4 s of CPU.

The rerun (``--only mutants -j 3``, 1257 s) passed both draws::

    PASS  mutants      2 of 2 items passed, 1257 s
    22,all,caught,test=low_bits,rtl/lib_sync.sv:13: u_timestamp.g_gray_sync[19].u_sync.stage1 stuck at 0

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs
     - Bench CPU
     - All draw caught
     - Control draw caught
   * - before
     - 9
     - about 125 s
     - 21 of 30
     - 19 of 20
   * - after
     - 10
     - 147 s
     - 27 of 30
     - 19 of 20

Between the two runs the RTL of the search, eigen and covariance changed, which moved part
of the draw. The prep_symbols bit and a search state bit (proved equivalent in the first
run) left it, and a search operand bit came in, which ``manifold`` catches.

Outcome of each survivor of the first run:

.. list-table::
   :header-rows: 1

   * - First run
     - Place
     - Outcome
   * - 10
     - search product, antenna 1 slot 1, partial product bit 6 stuck at 1
     - caught by ``low_bits`` (tags 2 and 4 take their second row)
   * - 12
     - join peak sum, bit 13 of the smaller magnitude stuck at 0
     - caught by ``low_bits`` (tags 6 and 7 are 6.3 ticks late, tolerance 4.2)
   * - 13 (now 14)
     - eigen norm, imaginary square, low partial product bit 8 inverted
     - caught by ``low_bits`` (tags 1 and 3)
   * - 20
     - core side of the register handshake, first reset stage never reset
     - survives, see below
   * - 22
     - time-stamp Gray synchronizer bit 19 stuck at 0
     - caught by ``low_bits`` (every time stamp off by about 32,000 ticks)
   * - 23
     - search squarer of slot 1, low partial product bit 1 stuck at 1
     - survives, see below
   * - 26
     - eigen row 1 product, cross partial product bit 2 inverted
     - caught by ``low_bits`` (tags 2, 3, 4 and 5)
   * - 28
     - partition 2 snapshot FIFO, first-word flag inverted
     - survives, see below
   * - 31
     - lane 2 of partition 0, bit 6 of the symbol count inverted
     - not drawn again, and no run can catch it, see below
   * - 94 (control)
     - covariance W4 write, bit 0 of the wait counter stuck at 0
     - survives, see below

The remaining ones cannot be caught by a short run, and we think by no run within the
specification:

- 20: the core side of the handshake leaves reset one core cycle sooner. The APB side of
  the same handshake leaves reset two APB edges (at least 20 ns) after the same release,
  and a request then needs two core edges to cross, so the core side is always out of
  reset before any request can reach it.
- 23: the low partial product is x times x[7:0], and its bit 1 is always 0 because a
  square is 0 or 1 modulo 4. The fault adds 2 to every square, so 4 to every score of
  slot 1, which leaves the order of the rows unchanged.
- 28: the flag only matters when the FIFO has no room for a snapshot, which its assertion
  treats as a lost snapshot. Each slot gives at most one snapshot a chunk (120 in 1024
  cycles) while the join takes a set every 6 cycles. The ``exhaust`` run, with 120 slots
  ending in the same chunk, passes with the fault on.
- 31: the inverted register output also feeds the register's hold path, so the bit
  toggles in every cycle without a load. The descriptor is loaded at slot cycle 2 and read
  only at cycle 4, when the bit is back at the loaded value.
- 94: the counter only matters when ram1 is busy in every cycle for 63 cycles while a W4
  write waits, which needs sets of odd entries every 6 cycles. The fault then delays that
  W4 write, and with it the next descriptor, until the sets pause. No run builds such a
  burst, and the control draw passes without it.

Not checked here: gatesim and coverage with the new run. The time-base lead is about a
million time-base edges, which will cost more in the netlist simulations than in Verilator.
