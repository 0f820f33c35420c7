=============================
Early sign-off of both levels
=============================

The first early run of the partition stopped in reading the placed DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the flow platform's copy of the technology LEF, which names the rule
``viagen56``, while the flow had used the kit's copy. The flow now reads the platform's
LEF views, as sign-off does.

The next run failed only the ``sdc`` check: the partition's limits give no port budgets,
so every port lacked an ``input_ns`` or ``output_ns``, and no driver or load was stated.
We added the derived budgets, the driver (sg13g2_buf_4) and the load (10 fF) to
signoff/aoa_part.toml. At the top the 32 scan inputs that reach the partitions had no
input delay in functional mode. They now have 3.0 ns, with a matching budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - aoa_part
     - ERROR (DEF not read), then FAIL (sdc 12 of 20)
     - PARTIAL (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3)
   * - aoa_top
     - FAIL (constrained 18 of 19)
     - PARTIAL (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3)

The early run does not judge slack, clocks, crossings or whether exceptions match.
