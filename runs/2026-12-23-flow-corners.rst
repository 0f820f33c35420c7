=====================================================
2026-12-23: the flow's timing against sign-off's
=====================================================

On the layouts of 7c3c012 the route stage reported +0.250 ns of setup at the slow corner
for the top, and sign-off +0.007 ns on another path (``u_descriptor.bin[9]`` into
partition 3's open relay). Hold at the fast corner read +0.028 ns in the flow and
+0.053 ns in sign-off. The flow timed with one nominal extraction for both corners, and
the flat timing check did the same.

Cause
=====

We timed the same routed top (build of 7c3c012) in the router with one input changed at a
time. Sign-off's own parasitics were read from its run folder.

.. list-table:: Top, routed at 7c3c012, worst slack in ns
   :header-rows: 1

   * - Liberty
     - Parasitics
     - Setup, slow
     - Hold, fast
   * - kit (libs.ref)
     - router's extraction, nominal, as the route stage had it
     - +0.250
     - +0.028
   * - kit (libs.ref)
     - sign-off's files (maximum and minimum RC)
     - -0.075
     - +0.018
   * - flow platform's copy
     - sign-off's files
     - +0.008
     - +0.050
   * - flow platform's copy
     - router's extraction, LEF cut resistances, capacitance x1.12 and x0.88
     - -0.014
     - +0.051
   * - flow platform's copy
     - OpenROAD's extraction from the DEF, as sign-off makes it
     - +0.008
     - +0.050
   * - sign-off (the same layout)
     -
     - +0.007
     - +0.053

Three things differed from sign-off:

- Sign-off times the cells with the flow platform's Liberty (revision 0.1.3), and the flow
  read the kit's (0.1.4), whose pin capacitances differ. That alone moved the top's setup
  by 0.083 ns. The SRAMs' views are the kit's in both, since sign-off's corrected copy of
  the platform's 512x64 view equals the kit's.
- Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
  fast one, and takes the via resistances of the technology LEF (20 ohm for Via1 to Via4),
  where the platform's estimate script sets 2 ohm.
- The router's own extraction read 2.1% more wire capacitance over all nets than
  OpenROAD's, and gave 0.022 ns less setup. That is more than the 0.02 ns asked for, so the
  flow now extracts in OpenROAD (tools/ gives the tools of each step).

Fix
===

- ``read_libs`` and ``read_corner_libs`` read the platform's cell Liberty, and synthesis
  takes the same file.
- ``set_kit_parasitics`` gives each corner its own estimate: the platform's values per
  length, capacitance scaled by 1.12 and 0.88, and the LEF's cut resistances.
- ``extract_corners`` writes the DEF, extracts it in an OpenROAD session
  (``flow/extract.tcl``), writes ``PREFIX_slow.spef``, ``_typ`` and ``_fast`` with the scale
  in the capacitance unit as sign-off does, and reads each into its corner.
- The ECO rounds left the route stage for an ECO stage of their own (``flow/eco.tcl``, with
  ``flow/<block>/eco.tcl``). Each round re-sizes the offset groups, repairs slew and
  capacitance, and repairs setup below 0.03 ns and hold below 0.02 ns on the extracted
  wires, then routes and extracts again. The stage writes ``final.odb``, ``final.def``,
  ``final.v``, ``final_<corner>.spef``, and the GDS from ``final.def``. The partition's
  timing views, the layout check and the flat timing check read these.

Result
======

Both levels were built from the RTL with the new flow at 7b3fd6f (8 threads), and each
final layout was timed by sign-off alone (``signoff run --only slack,electrical``).

.. list-table:: Flow (``final_summary.txt``) against sign-off, in ns
   :header-rows: 1

   * - Level, figure
     - Flow
     - Sign-off
     - Difference
   * - partition, setup slow
     - +0.687
     - +0.687
     - 0.000
   * - partition, hold slow
     - +0.137
     - +0.137
     - 0.000
   * - partition, setup fast
     - +1.935
     - +1.922
     - 0.013
   * - partition, hold fast
     - +0.071
     - +0.070
     - 0.001
   * - top, setup slow
     - +0.410
     - +0.410
     - 0.000
   * - top, hold slow
     - +0.224
     - +0.224
     - 0.000
   * - top, setup fast
     - +1.850
     - +1.853
     - 0.003
   * - top, hold fast
     - +0.047
     - +0.045
     - 0.002

Flat timing, now with each level's own extraction at each corner, passed in both modes:
setup +0.410 ns at slow and hold +0.045 ns at fast in ``func``. Placement and the clock
tree now estimate with the slow corner's scale, so the partition's placed WNS read
-0.241 ns where it read +0.371 ns before. This build still had the result queue of
7c3c012 and read -1.675 ns at the top's placement.

Not checked here: the typical corner's slack in the flow, which only sign-off reports,
and the shift mode in the flow's reports (sign-off and flat timing time it).
