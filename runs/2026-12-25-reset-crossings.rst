=====================================================
2026-12-25: reset-domain crossings of the handshakes
=====================================================

Cause
=====

The register and capture handshakes held both of their sides idle while either domain
was in reset. ``top_reset`` combined the two raw resets ahead of one ``lib_reset_sync``
per side, so an APB reset cleared ``request_seen``, ``acknowledge``, ``manifold_wait``
and ``man_wr_valid`` in the core at any phase of ``core_clk``, and a core reset cleared
the APB side's ``acknowledge_seen``, ``acknowledge_prev`` and ``link_up`` at any phase of
``apb_pclk``. Their outputs went through logic into registers that the same reset does
not clear: ``serving`` into CTRL, ERRORS, MAN_ADDR, MAN_LO, ``man_wr_data`` and
``core_rdata``, ``acknowledged`` into the APB response, ``delivered`` into
TBASE_CAPTURE and TBASE_CAPTURES, and ``man_wr_valid`` into the manifold RAM. The
time-base reset as seen in the core went the same way into the timestamp's ``settle``
and ``lost`` registers. Nothing timed these assertions, so a reset edge near a clock edge
could replay an access, load part of a word or count a capture that did not happen. A
simulation of the RTL never shows this, because every flop of one reset net clears in the
same instant there.

Check
=====

``checks/reset_domains.py`` reads a flat netlist and its Liberty. It finds every register
whose asynchronous clear can be asserted by a reset port of another domain, and fails when
its output reaches, through logic, a register, clock-gate enable or RAM input outside that
reset. Only the first stage of a synchronizer may take such a signal. ``make
check-crossings`` now runs it on the routed netlist after ``checks/crossings.tcl``, and
``make check-resets`` on the synthesized one. On the synthesized top of the unchanged RTL
(a build of 760eeb0, whose RTL is that of 30c818d) it fails::

    VIOLATION: u_apb_regs.u_request_sync.q$_DFF_PP0_ on core_clk, cleared by apb_presetn at once, reaches 54 inputs of another reset domain
        u_apb_regs.ctrl_enable$_DFFE_PP1P_ (core_clk, reset core_rst_n)
    VIOLATION: u_apb_regs.acknowledge_prev$_DFF_PP0_ on apb_pclk, cleared by core_rst_n at once, reaches 37 inputs of another reset domain
    VIOLATION: u_apb_regs.man_wr_valid$_DFFE_PP0P_ on core_clk, cleared by apb_presetn at once, reaches 2 inputs of another reset domain
        u_apb_regs.u_man_addr_gate.u_cell (core_clk, reset core_rst_n)
        u_manifold_ram.u_macro (core_clk, reset core_rst_n)
    VIOLATION: u_reset.u_tbase_in_core.stage2$_DFF_PN0_ on core_clk, cleared by tbase_rst_n at once, reaches 3 inputs of another reset domain
    VIOLATION: u_time_base.u_request_sync.q$_DFF_PP0_ on core_clk, cleared by tbase_rst_n at once, reaches 1 inputs of another reset domain
    reset-domains: FAIL, 13 registers cleared by another domain's reset

The routed netlist of the same build gives the same 13 registers. The check also fails
when a file, a cell's Liberty or a clock or reset port is missing.

Fix
===

- Both handshakes are four-phase, and each side is cleared by its own reset alone. A
  reset of the requesting side withdraws the request, and the other side returns to idle
  when its synchronizer shows the request low. An APB reset drops a manifold write that
  still waits for the sweep.
- The APB side starts an access only with the acknowledge seen low, and reads it as high
  until it is first sampled after an APB reset. The core delivers no capture in the four
  cycles after its reset, and the time base drops a pending capture while it sees the
  core reset through a synchronizer on ``tbase_clk``.
- The time-base reset reaches the core through a ``lib_sync`` with both edges on
  ``core_clk``. The counter and Gray register are cleared synchronously on the third or
  fourth ``tbase_clk`` edge, so the Gray count holds at least 62 ns after the reset asserts
  while the core stops using it within about 32 ns. They are released on the same edge as
  before.

Results
=======

The top was synthesized and taken through the flow to its final layout with 4 threads,
the partition's layout and views copied from a build of 760eeb0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (760eeb0, same RTL as 30c818d)
     - After (c50ef52)
   * - Reset-domain check, synthesized top
     - FAIL, 13 registers
     - pass
   * - Reset-domain check, routed top
     - FAIL, 13 registers
     - pass (``make check-crossings``)
   * - Registers cleared by two resets
     - 25
     - 0
   * - Synthesized cells, registers
     - 81,620, 9,753
     - 81,664, 9,750
   * - Final layout WNS slow, hold fast, ns
     - +0.498, +0.077
     - +0.621, +0.071
   * - Final cell area, um2
     - 1,497,161
     - 1,499,792
   * - ``checks/crossings.tcl``, worst slack slow (APB return, capture return), ns
     - not run
     - +6.799, +7.116
   * - Sign-off crossings (``--only crossings``)
     - not run
     - PASS, 6 of 6 items, no new entry

The top bench passes its 12 runs in the simulator and in Verilator, and so do the APB and
time-base unit benches, ``make model`` (60 passed) and the four-state check of the RTL and
the synthesized netlists. ``make equiv-ci`` proves the new synthesized top equal to its
RTL and the final netlist equal to the synthesized one. ``+test=domain_resets +seed=2`` fails on its watchdog at cycle
118015 with every result in, and the unchanged RTL fails the same run at the same cycle.

Not checked
===========

- The gate-level runs, mutants and the rest of sign-off on the new layout.
- The reset-domain check sees structure only. The order of two synchronized signals (the
  time-base reset against the Gray count's jump, the withdrawn request against a new
  one) rests on the margins derived in the specification and on the reset benches.
- The partitions are black boxes to the check. They have one clock and one reset.
