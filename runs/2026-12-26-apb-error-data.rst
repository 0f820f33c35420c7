==================================================
2026-12-26: PRDATA of an APB error response at 0
==================================================

The interface ("Register map") defines the read data of every APB response that is not a
normal read: an access while the core is in reset, as the APB domain sees it, and an access
in flight when the APB domain sees the core enter reset, end with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0, and a write returns ``apb_prdata`` = 0. Neither bench checked PRDATA on
those responses, so a fault that leaves the read data register holding the previous read
word on an error response passed every test of CI. The RTL is unchanged; only the checks
were added.

Checks
======

- Top bench (``tb/aoa_harness.sv``), every run: the APB master checks each response that
  ends with PREADY. With PSLVERR, PRDATA must be 0; for a write it must be 0 too.
- Top bench, ``access_in_core_reset`` (in ``+test=domain_resets``): ID is read before the
  core reset, so that the error responses follow a non-zero word, and the read in core
  reset must return 0 with PSLVERR.
- Top bench, ``core_release_phases`` (in ``+test=domain_resets``): a read in flight at a
  core reset that ends with PSLVERR must return 0, and at least one of the 35 must end
  with PSLVERR, so that the error in flight is reached. In the run below all 35 did.
- APB unit bench (``tests/unit/topctl/apb_tb.sv``): the same response check in its master,
  over 291 transfers with core and APB resets at every point of a transfer.

Faults
======

Three copies of ``rtl/top_apb_regs.sv`` with one change each to ``error_done``, the load of
zero into the read data register on an error response:

- A, the terms joined by AND instead of OR:
  ``((apb_state == APB_WAIT) && (apb_state == APB_IDLE && apb_psel))``, which is never
  true, so no error response loads 0;
- B, the first access cycle term left out: ``(apb_state == APB_WAIT)``;
- C, the in-flight term left out: ``(apb_state == APB_IDLE && apb_psel)``.

Runs
====

All on the sources of 34ddee2 (the faults in copies of it) with the simulator (``tests/run_bench.sh``,
four threads) and ``tests/unit/topctl/run.sh apb``.

.. list-table::
   :header-rows: 1

   * - Design
     - Top bench, 12 runs
     - APB unit bench
   * - RTL as committed
     - 12 passed (simulator, 57 s); 12 passed (``--verilator``)
     - PASS, 291 transfers
   * - A
     - ``timebase`` and ``domain_resets +seed=1`` fail: "APB read of 000 ended with
       PSLVERR and PRDATA 00fff000, expected 0" and "... PRDATA a0a10378 ..."
     - FAIL, 47 errors ("write 014 ended with PSLVERR with PRDATA a5ff0122")
   * - B
     - ``timebase`` and ``domain_resets +seed=1`` fail, as for A
     - FAIL, 7 errors
   * - C
     - ``domain_resets +seed=1`` fails: "APB read of 000 ended with PSLVERR and PRDATA
       00001001, expected 0" (a read in flight)
     - FAIL, 20 errors

With the bench and unit bench of the parent commit, fault A passes ``timebase``,
``domain_resets +seed=1`` and the APB unit bench, as it passed CI.

Not covered
===========

- The check reads PRDATA only in the cycle of PREADY, as the APB protocol defines it;
  PRDATA between accesses is not specified and not checked.
- An error response that follows another error response, or a write, reads 0 in both the
  right and the faulty design, so only those after a non-zero read word can show this
  fault; the runs above have both kinds.
