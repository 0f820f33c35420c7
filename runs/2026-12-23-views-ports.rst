=====================================================
2026-12-23: the top's timing view at scan_in[38]
=====================================================

The views run of release 1.0 left ``make views-ports`` failing on one input of the top.
The top's Liberty read ``scan_in[38]`` 0.040 ns from sign-off at the slow corner and
0.035 ns at the typical one, against the top's margin of 0.035 ns::

    FAIL aoa_top func slow Liberty against sign-off: max input scan_in[38]: 0.8243 against 0.8640 ns (-0.0397)
    FAIL aoa_top func slow Liberty against sign-off: min input scan_in[38]: 2.5252 against 2.4886 ns (+0.0366)
    FAIL aoa_top func typ Liberty against sign-off: max input scan_in[38]: 2.3664 against 2.4015 ns (-0.0351)

The port feeds partition 3's chain 5 (``u_part3/scan_in[5]``). Its path runs from the pin
through ``max_length13408``, ``max_length13409`` and ``rebuffer11813`` to the port
buffer ``input144`` beside the partition, and ends on the partition view's setup and hold
arcs.

Comparison
==========

We worked on copies of the 1.0 layouts, partition views and views (``/var/cache/aoa/rel10``
copied into the build folder) and on the sign-off reports of release 1.0. Each stage was
timed three ways, one session at a time:

- flat, as sign-off times it: the top's layout with the flow's partition views, the
  top's SPEF of the corner and the functional SDC with its driving cell
  (``sg13g2_buf_4``) on the extracted net. The router's timer gives 0.8647 ns here, and
  sign-off's timer 0.8640 ns.
- the arc, as the view was written: the same session without the driving cell, and with
  the ports driven by an ideal ramp of the slews that the view's read-back sees at its
  pins (0.3215 ns rising and 0.2607 ns falling for ``scan_in[38]``, 0.0585 ns for
  ``core_clk`` at the slow corner).
- the view itself: the Liberty cell in the read-back's wrapper, with the hand-off SDC and
  its driving cell. The read-back sees the driving cell's delay and the arc's one number,
  and the row "Arc table" compares that number with the arc session.

The difference column is the stage's share of the view's slack less the flat slack, so a
negative figure is pessimism in the view.

.. table:: ``scan_in[38]``, setup at the slow corner, in ns

   ================================================ ======= ======= ==========
   Stage                                            View    Flat    Difference
   ================================================ ======= ======= ==========
   Input delay at the pin                           5.7792  5.7792  0.0000
   Driving cell ``sg13g2_buf_4``                    0.2411  0.1998  -0.0413
   Pin wire to ``max_length13408/A``                0.0713  0.0686  -0.0027
   ``max_length13408``                              0.4875  0.4673  -0.0202
   ``max_length13409``, ``rebuffer11813``, wires    0.5748  0.5747  -0.0001
   Port buffer ``input144``, wire to partition pin  0.6414  0.6414  0.0000
   Partition view's setup at ``u_part3/scan_in[5]`` -0.2731 -0.2731 0.0000
   Clock to ``u_part3/core_clk``, driving cell      0.7423  0.7401  +0.0022
   Arc table against the arc session                0.7626  0.7844  +0.0218
   Slack                                            0.8243  0.8647  -0.0404
   ================================================ ======= ======= ==========

In the view the driving cell loads the pin's 0.1947 pF, and in the flat session the
extracted net. The slew at ``max_length13408/A`` is 0.416 ns in the arc session and
0.342 ns flat. The view's clock is its driving cell (0.0248 ns) and the arc session's
0.7175 ns. In the row "Arc table" the flat column holds the arc session's figure for the
same check.

.. table:: ``scan_in[38]``, hold at the slow corner and setup at the typical one, in ns

   ================================= ======= ======= ====== ======= ======= ======
   Stage                             Hold    Hold    Hold   Setup   Setup   Setup
   \                                 view    flat    diff.  view    flat    diff.
   ================================= ======= ======= ====== ======= ======= ======
   Driving cell                      0.1890  0.1490  +0.040 0.1396  0.1032  -0.036
   Pin wire to ``max_length13408/A`` 0.0450  0.0611  -0.016 0.0625  0.0596  -0.003
   ``max_length13408``               0.4012  0.3824  +0.019 0.2818  0.2663  -0.016
   The rest to the partition pin     0.9988  0.9986  +0.000 0.7233  0.7232  -0.000
   Partition view's hold or setup    0.7502  0.7502  0.000  -0.2364 -0.2364 0.000
   Clock to ``u_part3/core_clk``     0.8204  0.8180  -0.002 0.4906  0.4889  +0.002
   Arc table against the arc session 0.1009  0.0982  -0.003 0.3386  0.3570  +0.018
   Slack                             2.5252  2.4874  +0.038 2.3664  2.4013  -0.035
   ================================= ======= ======= ====== ======= ======= ======

Against sign-off's own figures (0.8640, 2.4886 and 2.4015 ns) the three differences are
-0.0397, +0.0366 and -0.0351 ns.

Cause
=====

The partition plays no part. From the port buffer on, the path and partition 3's setup
and hold arcs read the same on both sides to 0.1 ps, because the top's sign-off reads the
same partition view. The partition's 0.090 ns margin therefore does not add to the top's.
Nor is the driving cell counted into the arc: at 0 ns of data slew and 0.039 ns of clock
slew the arc table gives 0.6546 ns of setup, as the arc session does.

The difference is in the wire from the pin to its first cell. Length repair placed
``max_length13408`` 838 um from the pin, at (3540, 2247) against the pin at (2723, 2268),
and the wire holds 0.1922 pF of the pin's 0.1947 pF at the slow corner. The view carries
that wire twice:

- as one capacitance on the pin, which the driving cell charges in the read-back without
  the shielding of the wire's resistance: 0.241 ns against 0.200 ns on the extracted net.
- inside the arc, which starts from an ideal ramp at the pin. That ramp reaches
  ``max_length13408`` at 0.416 ns of slew, where the driving cell's own waveform arrives
  at 0.342 ns, and the buffer is 0.020 ns slower for it.

The arc's table gives back 0.022 ns of the 0.064 ns. The model writer's setup table lies
below the arc session from 0.1 ns of slew on, by 0.013 ns at 0.0966 ns and 0.022 ns at
0.3294 ns, for the rising input of the setup check. The hold table, with a falling input,
matches the session within 0.003 ns.

No view script is wrong. A Liberty pin carries its load as one capacitance, and an arc
must start at the pin, so every timing view of an input with a long wire behind its pin
does this, and integration sees the same when it drives the pin. The views are not
changed.

Other inputs show the same. At the slow corner the pin wires of 27 of the top's inputs
take over 5 ps for a step at the pin (26 typical, 25 fast). The view is late on
each of them, pessimistic in setup and optimistic in hold, by 0.05 to 0.80 of the wire's
delay at the three corners. The largest share is 0.80, on ``scan_in[38]`` at the slow
corner (0.0397 of 0.0498 ns). The inputs with shorter wires are within 0.0122 ns
(``apb_pwdata[30]``, hold, slow).

Margin
======

Each of the top's inputs may now differ by its own pin wire's delay on top of the
0.035 ns (commit e4633ab). ``checks/views_port_wires.tcl`` measures the wire on the
layout at each corner, in the session in which the top's Liberty is judged, and
``checks/views_ports.py --wires`` widens each input's margin by it. The allowance is taken
from the layout of each run, so the port paths of 1.1 bring their own. The partition's
comparison is unchanged. Its worst input (``scan_in[0]``) is late in the same way,
-0.050 ns in setup and +0.043 ns in hold at the slow corner, within its 0.090 ns. Its pin
wire was not measured.

``make views-ports`` then ran on the 1.0 views in the build folder, from a copy of commit
e4633ab at 4 threads, in 40 minutes. The views' stamps in the copy were given the folder's
paths with the same checksums, so only the read-backs and the ports step ran. The three
Liberty views made for the comparison equal those of the 1.0 views run. Every read-back
passed, and every port check::

    views: aoa_top func slow Liberty against sign-off: inputs widened by their pin wire, the most scan_in[38] to 0.0848 ns
    views: PASS aoa_top func slow Liberty against sign-off: every port within 0.035 ns and its pin wire's delay
    views: aoa_top func typ Liberty against sign-off: inputs widened by their pin wire, the most scan_in[38] to 0.0796 ns
    views: PASS aoa_top func typ Liberty against sign-off: every port within 0.035 ns and its pin wire's delay
    views: aoa_top func fast Liberty against sign-off: inputs widened by their pin wire, the most scan_in[38] to 0.0745 ns
    views: PASS aoa_top func fast Liberty against sign-off: every port within 0.035 ns and its pin wire's delay

.. table:: ``scan_in[38]`` against sign-off, in ns

   ======== ===== ========== ============= ===========
   Corner   Check Difference Margin before Margin now
   ======== ===== ========== ============= ===========
   slow     setup -0.0397    0.035 (fail)  0.0848
   slow     hold  +0.0366    0.035 (fail)  0.0848
   typical  setup -0.0351    0.035 (fail)  0.0796
   typical  hold  +0.0309    0.035         0.0796
   fast     setup -0.0276    0.035         0.0745
   fast     hold  +0.0241    0.035         0.0745
   ======== ===== ========== ============= ===========

The check was seen to fail on bad inputs:

- without the wire table, on the same views: the two slow failures above.
- the slow view judged against the fast sign-off: 836 port checks beyond the margin.
- the slow view with ``scan_in[38]`` made 0.05 ns later: ``-0.0897, margin 0.0848``.
- an empty wire table: ``views: no pin wire in ...``, exit 1.

Commands
========

From the repository, with the flow's environment set, one session at a time. ``ROUTER``
stands for the router's command of ``tools/tools.mk`` (``PNR``)::

    openroad -threads 4 -no_splash -exit flat.tcl      # flat, sign-off's timer
    $ROUTER -threads 4 -no_splash -exit stages.tcl     # flat and arc sessions, per corner
    openroad -no_splash -exit model.tcl                # the view in the read-back's wrapper
    $ROUTER -threads 4 -no_splash -exit grid.tcl       # arc session at the table's slews
    make views-ports BUILD=/var/cache/aoa/h3/build THREADS=4 VIEW_COMMIT=e4633ab \
      SIGNOFF_REPORTS=<sign-off reports of release 1.0>

The four session scripts stayed in the build folder. Two of the ``stages.tcl`` sessions,
at slow and typical, ran side by side at 4 threads each.

Not checked
===========

- The 1.1 layouts, which were not built in this run. On them ``make views-ports`` first
  failed at ``desc_valid`` (hold, slow) for another cause, the router's joint-input term,
  and passed at every corner once the views' models were written without it
  (runs/2026-12-24-release-1.1.rst).
- The shift mode's views, which ``make views-ports`` does not compare.
- Why the model writer's setup table lies below the timer for a rising input.
- A driving cell other than ``sg13g2_buf_4``. The share of the wire's delay depends on
  the driver, so the figures above hold for the hand-off SDC's driver only.
