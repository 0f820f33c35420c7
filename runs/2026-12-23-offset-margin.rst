==========================================================
2026-12-23: margin of the SRAM offset groups at the fast corner
==========================================================

The SRAM groups of both levels kept only 11 to 12 ps of the +/-0.15 ns window at the fast
corner on the layouts of 7c3c012 (worst error 0.139 ns in the partition, 0.138 ns at the
top). The intended offset is -0.25 ns at every corner.

What sets the error
===================

Each SRAM clock pin is made early by taking it off its leaf buffer (a climb up the tree)
and then delayed again by one cell. Both are cell delays, and so is the mean arrival of
the other registers that the offset counts from. On the final layouts of both levels each
pin's realized offset at fast is 0.37 to 0.49 of its offset at slow (0.43 to 0.44 for the
tree's mean arrival). A pin with a ratio r can at best sit at -0.5/(1 + r) ns at slow,
where the errors at both corners are equal, 0.25 (1 - r)/(1 + r) ns. For r = 0.40 that is
0.107 ns, so no choice of cells brings the error of such a pin below about 0.10 ns; the
margin at fast can rise to about 45 ps, not to the whole window.

Beyond that floor, the error comes from the steps between the cells that a pin can
take. On the top built at 7b3fd6f the manifold RAM's pin realized -0.284 ns at slow and
-0.110 ns at fast behind a dlygate4sd1 (error 0.140 ns at fast). Tried in its place on the
same wires, a buf_2 gave -0.393 and -0.151 ns (0.143 at slow) and a buf_4 -0.373 and
-0.140 ns (0.123 ns at worst). The candidate list held no buf_4.

Fix and result
==============

The offset groups' cells now include sg13g2_buf_4 and sg13g2_buf_8 (flow/*/setup.tcl),
at the clock tree and in each ECO round.

.. list-table:: Worst SRAM offset error, ns (limit 0.15)
   :header-rows: 1

   * - Layout
     - Partition slow / fast
     - Top slow / fast
   * - 7c3c012, nominal extraction
     - 0.115 / 0.139
     - 0.096 / 0.138
   * - 7b3fd6f, flow timed as sign-off, old cell list
     - 0.121 / 0.106
     - 0.122 / 0.140
   * - with buf_4 and buf_8 (top RTL of 8b6a0fc)
     - 0.121 / 0.106
     - 0.132 / 0.115

On the last layout two of the top's four SRAM pins take a buf_4. The partition's pins did
not change, since its errors were already near the floor (0.106 ns at fast). The top's
group keeps 18 ps and the partition's 29 ps of the window. The other groups are cell
delays too: the loop group's worst error is 0.125 ns and the port group's 0.119 ns, both
at fast.
