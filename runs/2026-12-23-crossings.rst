=========================================================
2026-12-23: crossing bounds and the data slew limit
=========================================================

Release 1.1 tightens two kinds of constraint at the top and in the partition. The
figures below were measured on the 1.0 final layouts (the release build of 0c47b4d) with
the constraints of e675b11, before any layout was built with them.

Crossing bounds
===============

Cause
-----

Every crossing of 1.0 was bounded by the period of its source clock. That bound did not
make the held data of the two toggle handshakes stable when the core takes it.
``u_time_base`` loads ``hold_value`` and toggles ``request`` on the same edge, and
``capture_value`` can take ``hold_value`` two core cycles after the first synchronizer
stage takes the toggle, 15.6 ns after launch, while the SDC allowed 31.25 ns. The APB
access data had 20 ns against the same 15.6 ns. The Gray count had one tick (31.25 ns),
so two of its bits could differ by a whole tick and changes of two consecutive counts
could fall into one core sample.

Fix
---

The specification, section "Clocks, resets and crossings", now derives each bound from
its scheme, less the setup uncertainty and 1.0 + 0.2 ns of skew within the two domains.
The held capture value and the APB access data get 14.0 ns, and the Gray count 2.5 ns,
each from and to its own registers. The toggles keep one period of their own clock (the
requests) or one core period (the acknowledges), since they carry no data. The read data
back to APB is taken 40 ns after launch at the earliest and keeps one core period. The
shift constraints keep 40 ns, since no handshake runs in shift.

``checks/crossings.tcl`` (``make check-crossings``, 4f59257) times each group at the slow
and fast corner on the final DEF, with the partitions as their timing views, and checks
that no path between two clocks falls outside the groups.

Results on the 1.0 layout
-------------------------

``BUILD_DIR=/var/cache/aoa/rel10/aoa_top`` with the router running
``checks/crossings.tcl``. The old slack is from the same check with the constraints of
0c47b4d (``CROSSINGS_SDC``). Every group times a path, and no path between the clocks
falls outside the groups. The check takes 12 s.

.. list-table:: Worst slack of each crossing group, ns
   :header-rows: 1

   * - Group
     - Old bound
     - New bound
     - Old slack, slow
     - New slack, slow
     - New slack, fast
   * - Gray count (32 endpoints)
     - 31.25
     - 2.5
     - +29.973
     - +1.223
     - +2.052
   * - capture value (32)
     - 31.25
     - 14.0
     - +30.061
     - +12.811
     - +13.545
   * - capture request (1)
     - 31.25
     - 31.25
     - +30.460
     - +30.460
     - +30.932
   * - capture acknowledge (1)
     - 7.8125
     - 7.8125
     - +7.113
     - +7.113
     - +7.534
   * - APB access (179)
     - 20.0
     - 14.0
     - +13.121
     - +7.121
     - +11.492
   * - APB request (1)
     - 20.0
     - 20.0
     - +19.254
     - +19.254
     - +19.702
   * - APB read data (32)
     - 7.8125
     - 7.8125
     - +6.308
     - +6.308
     - +7.264
   * - APB acknowledge (1)
     - 7.8125
     - 7.8125
     - +6.979
     - +6.979
     - +7.482

The longest crossing path is the APB access one through the read multiplexer::

    ok:        apb-access     slow  179 endpoints, slack +7.121 ns (arrival 6.553, required 13.674)
               u_apb_regs.access_addr[7]$_DFFE_PP_ -> u_apb_regs.core_rdata[17]$_DFFE_PP_
    ok:        tbase-gray     slow   32 endpoints, slack +1.223 ns (arrival 0.777, required 2.000)
               u_time_base.gray[23]$_DFF_PP0_ -> u_timestamp.g_gray_sync[23].u_sync.stage1$_DFF_PP0_

The skew allowances come from the same layout. The core tree spreads over 0.658 ns at
the slow corner (``final_tree.txt``, offset groups included), and the crossings' own
registers arrive within 0.43 ns (core), 0.11 ns (time base) and 0.04 ns (APB), early to
late with the 5% derates.

Results on the 1.1 layout
-------------------------

``make check-crossings`` in the whole ``make signoff`` run of a fresh clone of 6d6b6c6, the
release 1.1 layouts (``build/signoff/check-crossings.log``)::

    ok:        tbase-gray     slow   32 endpoints, slack +0.991 ns (arrival 1.107, required 2.098)  u_time_base.gray[2]$_DFF_PP0_ -> u_timestamp.g_gray_sync[2].u_sync.stage1$_DFF_PP0_
    ok:        tbase-capture  slow   32 endpoints, slack +12.843 ns (arrival 0.818, required 13.661)  u_time_base.hold_value[10]$_DFFE_PP_ -> u_time_base.capture_value[10]$_DFFE_PP0P_
    ok:        apb-access     slow  179 endpoints, slack +8.577 ns (arrival 5.094, required 13.670)  u_apb_regs.access_addr[8]$_DFFE_PP_ -> u_apb_regs.core_rdata[17]$_DFFE_PP_
    ok:        0 paths between clocks outside the groups

.. list-table:: Worst slack of each crossing group on the 1.1 layout, ns
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - Gray count (32)
     - +0.991
     - +1.956
   * - capture value (32)
     - +12.843
     - +13.557
   * - APB access (179)
     - +8.577
     - +11.966
   * - time-base request toggle (1)
     - +30.465
     - +30.933
   * - time-base return toggle (1)
     - +7.102
     - +7.531
   * - APB request toggle (1)
     - +19.277
     - +19.708
   * - APB read data (32)
     - +6.718
     - +7.389
   * - APB return toggle (1)
     - +6.989
     - +7.484

Sign-off's own crossings check passed on the same layouts (6 of 6 items at the top, 2 of 2
in the partition), and so did its exceptions check, which now counts 27 exceptions over
1,431 endpoints and 115.56 ns of maximum delay (``runs/signoff.csv``, 8f1564c).

The other views of the constraints
----------------------------------

- The views' SDC step (``flow/views/sdc.tcl`` run by hand into a scratch folder, on the
  1.0 views' database and SPEF) writes the three new bounds with their 32, 32 and 43
  launch registers listed, and ``set_max_transition 0.750000`` in both modes. Timed on
  the 1.0 views' netlist, the stand-alone SDC gives the same slack as the source (+1.223,
  +12.812 and +7.121 ns at slow). Read onto the top's Liberty cell
  (``checks/views_abstract.tcl``), it passes with warnings STA-0349 and STA-0471 for the
  register names, which do not exist in the model.
- ``checks/flat_timing.tcl`` copies the constraints' text into ``flat_MODE.sdc``, so it
  carries the same bounds and needed no change. On the 1.0 layouts it passes in both
  modes at both corners (func setup +0.145 ns at slow, hold +0.026 ns at fast), with no
  name that matches nothing.
- ``signoff run signoff/aoa_top.toml -D build=/var/cache/aoa/rel10 --only
  electrical,sdc,exceptions,constrained,slack`` passes sdc, exceptions, constrained and
  slack (setup +0.146 ns, hold +0.026 ns). Its exception figures change from 24
  exceptions over 1,188 endpoints (``max_delays_ns`` 99.06) to 27 over 1,431 (115.56).

A check that fails
------------------

With a copy of the constraints whose Gray bound is 0.5 ns, the check fails::

    VIOLATION: tbase-gray     slow   32 endpoints, slack -0.777 ns (arrival 0.777, required 0.000)
    crossings: FAIL, 1 violations

and exits 1. The fast corner meets that bound by 52 ps.

Data slew limit
===============

No data slew limit was set, so only the library's 2.51 ns applied. The top's worst setup
path at sign-off starts at a sg13g2_a21oi_1 driving 98 fF at 1.27 ns. The constraints of
both levels and modes now set ``set_max_transition 0.75``, derived in the specification,
section "Sizes and margins", and sign-off holds them to it (``max_slew_ns = 0.75`` in both
base configurations, ``signoff validate`` clean on ``aoa_part.toml`` and
``aoa_top.toml``).

Before
------

``signoff run signoff/LEVEL.toml -D build=/var/cache/aoa/rel10 --only
electrical,sdc,exceptions,constrained,slack``, with the nets counted from each corner's
``max_slew.rpt``. Both modes give the same figures. Electrical fails on slew alone, and
capacitance and fanout pass.

.. list-table:: Data slew over 0.75 ns on the 1.0 final layouts
   :header-rows: 1

   * - Level, corner
     - Pins over
     - Nets over
     - Worst slew
   * - aoa_part, slow
     - 768
     - 201 of 41,500
     - 1.640 ns at ``u_finish.snap_header[31]`` D
   * - aoa_part, typical
     - 42
     - 13
     - 0.973 ns
   * - aoa_part, fast
     - 0
     - 0
     - 0.577 ns
   * - aoa_top, slow
     - 7,353
     - 2,013 of 99,962
     - 1.926 ns at ``u_eigen.g_cmul[2].u_cmul.u_im_part._1526_`` B_N
   * - aoa_top, typical
     - 476
     - 159
     - 1.096 ns
   * - aoa_top, fast
     - 15
     - 5
     - 0.822 ns

At the top about a third of the nets over the limit are driven by sg13g2_buf_1 (scan hop
and length repair buffers), a fifth by sg13g2_buf_2 and a fifth by scan flops of drive 1,
and 44 by partition outputs. In a router session on the same layouts at slow the count of
nets over a limit goes as follows, counted by each net's worst pin to 10 ps.

.. list-table:: Nets over a given slew at slow, 1.0 layouts
   :header-rows: 1

   * - Limit (ns)
     - 0.64
     - 0.70
     - 0.75
     - 0.78
     - 1.00
     - 1.26
   * - aoa_part
     - 318
     - 229
     - 188
     - 167
     - 68
     - 10
   * - aoa_top
     - 2,553
     - 2,185
     - 1,908
     - 1,746
     - 786
     - 134

The flow's repair steps read the limit from the constraints. The layouts with it are
run separately, and their figures follow.

After
-----

The release 1.1 layouts, built by ``make signoff`` in a fresh clone of 6d6b6c6 with the
limit in the constraints: every repair step of the flow reads it, and the top's ECO stage
repairs to 0.72 ns (6d6b6c6), since the fresh clone of b4a7b7f had left one top pin at
0.7519 ns that the router's own reading put under 0.75. Sign-off's electrical check of that
run, both modes, gives:

.. list-table:: Worst data slew on the 1.1 final layouts
   :header-rows: 1

   * - Level, corner
     - Pins over
     - Worst slew
   * - aoa_part, slow
     - 0
     - 0.710 ns at ``remap8322`` B1 (limit 0.75)
   * - aoa_part, typical
     - 0
     - 0.424 ns at ``remap8322`` B1 (limit 0.75)
   * - aoa_part, fast
     - 0
     - 0.072 ns at ``u_snap_ram.u_macro`` A_DIN[5] (limit 0.38, the RAM's)
   * - aoa_top, slow
     - 0
     - 0.745 ns at ``_4321_`` A (limit 0.75)
   * - aoa_top, typical
     - 0
     - 0.203 ns at ``u_cov_ram0.u_macro`` A_DIN[37] (limit 0.476, the RAM's)
   * - aoa_top, fast
     - 0
     - 0.120 ns at ``u_cov_ram0.u_macro`` A_DIN[37] (limit 0.38, the RAM's)

The path of the 1.0 sign-off's worst setup, into
``u_eigen.g_cmul[1].u_cmul.u_re_part.low_part[20]``, timed at slow in a router session on
the 1.1 final top with the functional constraints and the slow extraction
(``report_checks -to`` that pin, and ``-from`` the ``rescale`` register):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 sign-off
     - 1.1 final top
   * - Worst path into ``low_part[20]``
     - +0.146 ns, from ``g_cmul[1].rescale``
     - +1.056 ns, from ``g_cmul[1].column[1]``
   * - Worst path from ``g_cmul[1].rescale``
     - +0.146 ns
     - +1.015 ns, into ``u_im_part.high_part[24]``
   * - Slowest stage of the path
     - sg13g2_a21oi_1 on 98 fF, 1.27 ns slew, 1.02 ns delay
     - sg13g2_and2_2 on 100 fF, 0.330 ns slew, 0.447 ns delay
   * - Stage after it
     - sg13g2_inv_1 on eight loads, 0.67 ns
     - sg13g2_inv_2 on seven loads, 0.250 ns, then two inverters of 0.303 and 0.267 ns

The design's worst setup path at the top is now an SRAM read, ``u_manifold_ram`` into
``u_search.manifold_word[63]``, at +0.612 ns, and the partition's +0.652 ns.

Open and not checked
====================

- The 1.0 layouts fail sign-off's electrical check on slew under the new limit, as the
  first table shows; the 1.1 layouts pass it.
- The sign-off record (``runs/signoff.csv``) holds the new exception figures since
  8f1564c.
- The crossing check runs in CI and in ``make signoff`` since 74cf613.
- The check's case of a group that times no path was not made to fail.
