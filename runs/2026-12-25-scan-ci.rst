====================================
2026-12-25: scan chains traced in CI
====================================

Placement stitches the chains before it writes ``placed.def``, but the floorplan check in
CI still printed that the chains were not stitched and traced none of them. The chain
check (``checks/scan_chains.tcl``) ran only in ``make scan-shift`` and ``make
doc-tables``, neither of them in CI. It also held the chains to nothing from the settings.
It took the late group from the ``smp_*`` ports at both levels, so at the top, where the
loop registers lead their chains, its late group was empty. A stitching, spare-cell or tie
change that broke a chain therefore landed unseen.

We changed three things:

- The chain check builds the expected chains from the placement's scan settings: the chain
  bits and their ports, each chain's clock, and at the top the partition pin that each of
  bits 0 to 43 passes. Each chain must hold its share of an even cut of its clock's flops,
  700 flops at most (the specification, section Scan). The late group comes from the
  settings.
- ``make check-floorplan`` runs the chain check after the floorplan check of each placed
  level. It runs all four and fails when any of them fails. The stale note is gone.
- ``make scan-broken`` writes broken copies of both placed DEFs and checks that the chain
  check fails on each with its own message. CI runs it, and runs ``make scan-shift``.

All runs used copies of the placed layouts of 30c818d from the main build. The check passes
on both levels::

    chains: 11, flops: 6803, on chains: 6803, late group: 31, scan enable fanout at most 8
    scan chains: pass
    chains: 60, flops: 9811, on chains: 9811, late group: 64, scan enable fanout at most 8
    scan chains: pass

The final layouts of the same build pass as well. Some lines of ``make scan-broken``::

    broken: load_slew7618/A taken off scan_in[3]
        VIOLATION: scan_out[3] is reached from unconnected, not from scan_in[3]
    broken: u_tracker.active\[84\]$_DFFE_PN0P_ moved from chain 10 to the end of chain 0
        VIOLATION: chain 0 holds 620 flops, not the 619 of an even cut of core_clk
    broken: scan_out[0] and scan_out[11] swapped
        VIOLATION: chain 0 passes u_part1.0 with 0 flops of the top, not u_part0.0 alone

.. list-table:: Broken copies of the placed layouts, chain check before and after
   :header-rows: 1

   * - Level
     - Broken copy
     - Check before
     - Check after
   * - ``aoa_part``
     - scan-in connection of chain 3 cut
     - fails
     - fails
   * - ``aoa_part``
     - scan inputs of chains 3 and 4 swapped
     - fails
     - fails
   * - ``aoa_part``
     - ``scan_out[10]`` removed
     - fails (flops on no chain)
     - fails (port missing, flops on no chain)
   * - ``aoa_part``
     - ``scan_out[11]`` added
     - fails (chain 11 traced from its own output)
     - fails (port of no chain)
   * - ``aoa_part``
     - a flop moved from chain 10 to chain 0
     - passes
     - fails
   * - ``aoa_top``
     - an APB flop moved into core chain 44
     - fails
     - fails
   * - ``aoa_top``
     - a core flop put ahead of chain 44's loop registers
     - passes
     - fails
   * - ``aoa_top``
     - ``u_part2/core_clk`` on ``apb_pclk``
     - passes
     - fails
   * - ``aoa_top``
     - outputs of partition chains 0 and 11 swapped
     - fails
     - fails

CI ran none of these checks before. ``make check-floorplan`` took 34 s for both levels,
``make scan-broken`` 61 s and ``make scan-shift`` 9 s.

Not checked
===========

- These targets first ran on copies of the 1.3 layouts with their stages marked up to
  date. The first whole ``make ci`` of the 1.4 sources failed in ``make scan-broken``: on
  the 1.4 top the chain after the loop registers' chain also starts with a loop register,
  so the late case moved a late flop and the chain check rightly found no fault. The case
  now moves the head of a chain that starts with an ordinary flop, and all nine cases
  fail as they must on the 1.4 layouts.
- The top sees each partition as its LEF view. Its check holds the pass-through pins and
  the partition's clock pin, and the partition's own chains are checked in the partition's
  layout.
- The expected lengths come from the flops of each clock in the layout. A flop that the
  flow drops changes the expectation with it.
- The chain order within a clock's run, the hop lengths and the inversion along a chain are
  not checked. The shift simulation reads the inversion from the check's chain file.
- No broken copy was made by a changed tie or spare-cell routine. The cut connection stands
  for them.
- The 700-flop bound and the settings' own consistency (the top's chains starting after
  whole groups of partition chains) were not seen to fail. Breaking them takes other
  settings or a larger netlist, not an edit of the placed layout.
