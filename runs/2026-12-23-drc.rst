===========================================================
2026-12-23: the kit's whole DRC deck and the metal density
===========================================================

Sign-off leaves the kit's extra DRC rules out of a release run above 10,000 cells, and
both sign-off configurations set ``extra_rules = false``, so no released GDS had been
checked against them. Each level now has a variant configuration
(``signoff/LEVEL_drc.toml``, 17cd3b4) that shares every setting of ``LEVEL.toml`` but
turns the extra rules on. It runs the ``drc`` check alone, in the background, with its
own output folder::

    signoff run signoff/aoa_part_drc.toml -j 4 -D build=BUILD --only drc --out DIR
    signoff run signoff/aoa_top_drc.toml -j 4 -D build=BUILD -D reports=BUILD/signoff --only drc --out DIR

The density rules need the chip's metal fill, so they are not part of the check. They
were run once on each level's GDS with the kit's density deck in KLayout, to give the
integration notes what the block leaves for fill.

Release 1.0
===========

On the GDS of the release 1.0 layouts (built at a64ebda, the same bytes as the fresh
clone's), as a first look for markers to fix before 1.1::

    aoa_part_drc: PASS  drc   3 of 3 items passed, 1993 s
    aoa_top_drc:  PASS  drc   3 of 3 items passed, 8925 s
            note: black boxes, not checked inside: aoa_part (passed in .../aoa_part/report.json)

The top's report folder holds one M3.d marker (Metal3 area under 0.144 um2) at
(3308.87, 1624.04) um, inside the outline of ``u_part2``, 1.3 um below its north edge.
Sign-off does not count it, since the partition is a black box at the top and is checked
on its own. In the partition's own GDS the Metal3 at that place is larger (a wire piece
from 1040.205 to 1040.62 um overlaps the via enclosures), and the partition's whole-deck
run passes, so the marker is a fragment of the partition's shape as the top's check
reads it and not a fault of the layout.

Release 1.1
===========

On the final GDS of release 1.1, built by ``make signoff`` in a fresh clone of 6d6b6c6.
The partition's GDS (md5 b0084853...) is the same file as that of the 1.1 candidate of
74cf613, on which its run was made. The top's (md5 9c6b0182...) was checked as built::

    aoa_part_drc: PASS  drc   3 of 3 items passed, 2002 s
    aoa_top_drc:  PASS  drc   3 of 3 items passed, 4638 s
            note: black boxes, not checked inside: aoa_part (passed in .../aoa_part/report.json)

The top's run read 862 of the kit's rules, and its report folder holds no marker at all,
so the Metal3 fragment of 1.0 inside ``u_part2`` is gone with the 1.1 layout. No marker
needed a fix at either level.

Metal density
=============

The kit's density deck alone (``run_drc.py --density_only --density_thr=2``) on each level's
final 1.1 GDS of 6d6b6c6, over the level's outline (300 s for the partition, 2,275 s for
the top). Every layer with a minimum lies under it but GatPoly, and none is over its
maximum. The deck gives a layer's density only where it misses a limit. Metal2 to Metal5
also miss 25% in 6 of the partition's 800 um windows each, and in 53 to 55 of the top's.
The block carries no fill, so the chip's fill brings these up, as the integration notes
say.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - ``aoa_part``
     - ``aoa_top``
     - Kit's limits
   * - Activ
     - 34.6%
     - 33.7%
     - 35 to 55% over the chip, 25 to 65% in any 800 um window
   * - GatPoly
     - over 15%, no marker
     - over 15%, no marker
     - at least 15%
   * - Metal1
     - 29.6%
     - 29.2%
     - 35 to 60%
   * - Metal2
     - 14.2%
     - 13.9%
     - 35 to 60%, at least 25% in any 800 um window
   * - Metal3
     - 17.2%
     - 17.5%
     - as Metal2
   * - Metal4
     - 14.3%
     - 14.2%
     - as Metal2
   * - Metal5
     - 7.1%
     - 9.9%
     - as Metal2
   * - TopMetal1
     - 5.7%
     - 6.9%
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 20.5%
     - 25 to 70%

Antennas at the partitions' pins
================================

Sign-off takes each partition as a black box at the top, so a wire from the top into a
partition's pin is judged there by neither level, and the kit's antenna deck counts a
diode that only a higher metal joins. A copy of the
deck made at run time outside the repository, with that diode credit taken out, ran once
in KLayout on the top's final 1.1 GDS of 6d6b6c6, partitions merged in (41 minutes). Its
report holds the deck's 31 rule categories and no marker.

The same run on a copy of that GDS with the ``sg13g2_antennanp`` cell emptied, so that no
diode is left at either level, gave 186 markers (Ant.b on Metal3 4, Metal4 25, Metal5 31,
TopMetal1 63, TopMetal2 63), so the run finds nets that the diodes protect.

Not run
=======

- Density is not judged for the block. It is the chip's, after fill.
- The SRAMs are black boxes in both runs, as the kit's own cells.
