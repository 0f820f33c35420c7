==============================================================
2026-12-25: MAN_HI after a dropped write, and the held anchor
==============================================================

Two faults of the register slave, both found against the interface and the specification
on the RTL of 30c818d. The unit benches of ``tests/unit/topctl`` were extended with each
case before the RTL was changed, and were run on the old and the new RTL.

MAN_HI after a dropped write
============================

Cause
-----

The write word ``man_wr_data`` was loaded in the first serving cycle of a MAN_HI write,
while the write still waited for the sweep, and MAN_HI read its high half. An APB reset
in that wait cleared ``man_wr_valid``, so the word was dropped and MAN_ADDR did not
advance, but MAN_HI already read the new data.

Fix
---

MAN_HI now reads a register of its own, loaded when the manifold RAM takes the word
(``man_wr_valid`` and ``man_wr_ready``). The write word, the handshake and the RAM port
are unchanged. The register costs 32 flops and one clock gate.

The bench holds a sweep running, writes MAN_HI = 9bd1a7ea over c18bfdb0 at address 0x23,
and pulls the APB reset low for 4 periods 42 cycles into the access. On the old RTL it
reported::

   ERROR: tests/unit/topctl/apb_tb.sv:198: read 018 gave 9bd1a7ea (done 1, slverr 0), expected c18bfdb0

The held anchor
===============

Cause
-----

Every CTRL write pulsed ``window_write``, and a restart moved only the window start. The
anchor moved at the end of a window that ran W chunks without a restart, so CTRL writes
closer together than W chunks held the anchor at its first chunk for good. After 2^19
chunks D wrapped and every stamp was off by 2^20 chunks with time_flag = 0.

Fix
---

- ``window_write`` is pulsed only by a CTRL write that changes the stored w, so writes of
  CTRL.enable leave the window running.
- The anchor and the window start are one register pair. The first anchor, every window
  end and every restart load it, so its age is at most the window span. Between a write
  that shortens the window and its restart tick the old W bounds it.
- A restart keeps the ratio and drops the measurement of the cut-short window. Writes that
  change w more often than once per window leave the ratio unmeasured, but the anchor
  still follows.
- A restart now happens at a tick in the same cycle as ``window_write`` instead of one
  chunk later.

The time-stamp bench restarts the window every 8 chunks at W = 16 (twelve restarts), then
writes w = 4 and 5 in turn every 3 chunks (sixteen writes), and checks the anchor's age
at every chunk tick. On the old RTL it reported::

   ERROR: tests/unit/topctl/gray_tb.sv:221: anchor 100 chunks old, window 32
   ERROR: tests/unit/topctl/gray_tb.sv:405: anchor reached 162 chunks during restarts
   FAIL gray: 147 errors

The register bench writes CTRL eight times, three of them with a new w. The old RTL gave
"8 window restarts from CTRL writes, expected 3".

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - 30c818d
     - After
   * - ``tests/unit/topctl/run.sh apb``
     - FAIL, 2 errors
     - PASS, 291 transfers with resets
   * - ``tests/unit/topctl/run.sh gray``
     - FAIL, 147 errors
     - PASS, 79 conversions, 4 windows
   * - ``tests/unit/topctl/run.sh descriptor``, ``queue``
     - PASS
     - PASS
   * - ``make model``
     - 60 passed
     - 60 passed
   * - ``tests/run_bench.sh``
     - 12 passed, 0 failed
     - 12 passed, 0 failed
   * - ``tests/run_bench.sh --verilator``
     - not run
     - 12 passed, 0 failed
   * - unit benches eigen, search, cov and part (short)
     - not run
     - PASS
   * - Synthesis of ``top_apb_regs`` alone (cells, flops)
     - 764, 267
     - 801, 299
   * - Synthesis of ``top_timestamp`` alone (cells, flops)
     - 2,183, 512
     - 2,121, 460

The two modules were synthesized alone with the flow's script and library, with only
their clocks constrained. Before any repair, the worst slack of ``top_timestamp``
(product shift) was -0.900 ns before and -0.855 ns after, and its ratio path from
``time_now`` went from -0.324 to -0.504 ns. That path has the same logic as before, and
only the layout flow of the top can tell whether it still closes.

Not checked
===========

- The top was not synthesized or laid out, and no sign-off ran. The partition is
  unchanged.
- The top-level bench holds no case of either fault yet. Its time tolerance allows any
  anchor from chunk 0 up to the restart, so it does not see where the anchor is.
- Verilator lint of both modules shows the same warnings before and after. The
  partition's bench (``--part``) was not run, since no partition file changed.
