=============================
aoa_top placement by regions
=============================

After the RTL timing fixes the placed top still missed the slow corner by 0.9 to 1.7 ns,
and the worst paths changed from run to run. The placer moved whole units along the band
by up to 2 mm, so the search, the time stamp and the eigen engine each came out spread
over 1.7 to 2.7 mm, and their own paths failed (``best_score`` to ``best_row``, ``frac``
to ``arrival``, the eigen multipliers). We now give each top unit a region of the band in
the order of the data flow and let placement start from there.

Regions
-------

``flow/aoa_top/regions.tcl`` assigns every cell to a unit by its instance name. About
2,300 cells that synthesis left between units take the unit of most of their neighbours.
Each region is sized for a cell density of 0.70, with 16 um channels between regions.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Cell area (um2)
   * - relays of link N
     - over partition N's link pins, at the band's south edge
     - 17,600 to 18,100 each
   * - APB registers
     - between the manifold and result RAMs, under the APB pins
     - 38,800
   * - join, covariance, descriptor, time stamp, eigen, search
     - stripes from the west edge, in this order
     - 118,300, 226,400, 55,200, 58,100, 405,600, 348,400
   * - result queue
     - east edge, under the result RAM and beside the result pins
     - 28,700

The placer keeps all other cells out of a region, and repair buffers join none. Kept
through placement, the regions therefore pushed buffers and glue cells up to 2.7 mm away
(WNS -37 ns, and -5.3 ns once the glue cells had units). The regions only seed the
placement: a global placement runs inside them in the floorplan, and they are removed
again. Timing-driven placement must then start from these places
(``global_placement -skip_initial_place``). Without that option it ignores the seed
and the top placed at -1.05 ns with the units spread as before.

We first put the descriptor at the west edge and the time stamp at the east edge. The
time stamp's window and anchor registers then failed by up to 1.85 ns, because they
compare ``chunk_now`` from the descriptor 3.6 mm away. With the descriptor in the middle
of the west half and the time stamp at the east edge, 2.6 mm remained and the top ended
at -1.31 ns. With the time stamp beside the descriptor, the only failing paths are the
eigen state, the descriptor's ready and partition 3's scan inputs.

Results
-------

Placement at 4 threads. The flow had the seed start added to ``flow/place.tcl`` for the
runs marked "seeded". That change is not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - 655ed78, no regions
     - -1.700
     - -19.8
     - ``result_hold_valid`` to ``desc_ready``
   * - regions kept through placement
     - -37.38
     - -5688
     - covariance to its RAM's data pins, through displaced buffers
   * - seed only, placement from scratch
     - -1.047
     - -15.4
     - ``u_search`` to ``best_row``
   * - seeded, descriptor west, time stamp east
     - -2.179
     - -142.9
     - ``chunk_now`` to ``u_timestamp.window_chunk``
   * - seeded, descriptor mid-west, time stamp east
     - -1.310
     - -38.9
     - ``chunk_now`` to the time stamp
   * - f5aeb09, seeded, time stamp beside the descriptor
     - -0.355
     - -1.03
     - ``u_part3/scan_in[2]``

The last run's endpoints, from the placement report::

    u_part3/scan_in[2] (aoa_part)                         5.39    5.75   -0.36 (VIOLATED)
    u_eigen.state[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)     7.21    7.39   -0.18 (VIOLATED)
    u_part3/scan_in[6] (aoa_part)                         5.83    5.96   -0.13 (VIOLATED)
    u_descriptor.desc_ready$_DFF_PP0_/D (sg13g2_sdfrbpq_1) 7.23    7.31   -0.08 (VIOLATED)

Open
----

- ``flow/place.tcl`` does not yet start from the seeded places. Until it does, the
  committed regions cost about 15 s in the floorplan and change nothing.
- The floorplan's make stamp does not list ``flow/aoa_top/regions.tcl``, so an edit of
  it alone does not rerun the floorplan.
- The join stands at the west edge, not above partitions 1 and 2 as the specification
  describes. The snapshot links of partitions 2 and 3 cross 2.5 to 3.5 mm to it, but
  they have relays, and no such path is among the failing ones.
- Partition 3's scan inputs are stitched in the layout and are not RTL paths. The eigen
  state (-0.18 ns) and ``desc_ready`` (-0.08 ns) still fail.
- Each layout was placed once. Hold, the clock tree and routing were not run on it.
