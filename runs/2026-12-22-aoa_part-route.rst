==============================================
aoa_part clock tree, skew schedule and routing
==============================================

The partition now runs from synthesis to GDS in about two minutes on 8 threads. The
scan chains are stitched after global placement (11 chains of 613 to 614 flops, the 31
sample capture registers at the head of chains 1 to 5), and the shift simulation of the
stitched netlist passes all 11 chains in 742 cycles.

Tree depth
==========

The first tree was built with a buffer distance of 150 um. The tree builder raised it to
its own least value and built a tree 26 levels deep::

    [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
    [INFO CTS-0901]  Latency 3434.9 - 3656.4 ps, skew 221.5 ps, largest slew at a register 94.6 ps

That misses the 2.7 ns insertion limit. Without a buffer distance the same sinks got a
tree of 8 levels, and the fanout limit of 8 still holds at every leaf.

.. list-table::
   :header-rows: 1

   * - Run
     - Levels
     - Buffers
     - Insertion at slow (ns)
   * - distance 150 um
     - 26
     - 1,778
     - 3.43 to 3.66
   * - no distance
     - 8
     - 1,019
     - 1.41 to 1.69

Skew schedule
=============

The offsets were first tuned at the slow corner alone. At the fast corner the buffer
delay behind them is about half, so both groups fell short there:

.. code-block:: text

    VIOLATION: sram  fast   3 pins, offset -0.117 to -0.091 ns, intended -0.25, worst error 0.159 ns
    VIOLATION: port  fast  31 pins, offset +0.042 to +0.079 ns, intended +0.20, worst error 0.158 ns

The groups are now tuned for the least error over both corners, an SRAM pin climbs the
tree until it is ahead of its goal and a delay cell brings it back, and each SRAM gets a
cell of its own. Routing then moved the slow-corner offsets by up to 0.05 ns (the sram
group reached -0.407 ns, an error of 0.157 ns), so the slow corner is tuned to 0.10 ns of
the 0.15 ns allowance.

.. list-table::
   :header-rows: 1

   * - Group
     - Intended (ns)
     - Slow, routed (ns)
     - Fast, routed (ns)
   * - sram, 3 pins
     - -0.25
     - -0.284 to -0.239
     - -0.118 to -0.108
   * - port, 31 pins
     - +0.20
     - +0.142 to +0.218
     - +0.059 to +0.092

The fast corner is within 0.008 ns of the limit in both groups, as the specification's
derivation foresaw for offsets of this size.

Sign-off between layouts
========================

The first ``slack,electrical`` run on the routed partition failed two items::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[10], scan_out[4], scan_out[8], scan_out[9], smp_chan[0] and 5 more
    fail hold/shift/slow_1p08V_125C: -0.081873 ns (at least 0), smp_i[6] to u_sample_in.port_sample[6]$_DFF_P_/D

Setup repair had taken out the port buffers of six sample inputs, and the chain ends
drove their ports straight from a flop that also feeds logic. The port buffers are now
kept through repair and each chain end gets a buffer. In shift the samples had a
minimum input delay of 0, against the 1.0 ns of the functional mode, which the port
group's 0.2 ns later clock needs. The same drivers feed them in both modes, so they keep
1.0 ns in shift too.

.. list-table::
   :header-rows: 1

   * - Run
     - electrical
     - slack
     - Setup (ns)
     - Hold (ns)
   * - before
     - FAIL, 10 ports without buffer
     - FAIL, shift hold -0.082
     - +0.586
     - -0.082
   * - after
     - PASS
     - PASS
     - +0.804
     - +0.062

Routed figures
==============

The routed layout has no router violation and no antenna violation. The flow's own
extraction gives +0.675 ns of setup and +0.060 ns of hold at the fast corner. Hold
buffers take 5,160 um2, 0.69% of the 742,859 um2 of cells, and utilization is 63.1%.
The skew over the registers outside the offset groups is 0.306 ns at slow and 0.126 ns
at fast, and the latest register sees the clock 1.65 ns after the pin.
