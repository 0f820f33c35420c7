# ECO ROUNDS
# The rounds stop by themselves once one finds nothing to repair. Three were too few at
# 29570d2: the third round's new routes left two slew misses (0.86 ns) that a fourth
# would have repaired.
set eco_rounds 6
set eco_setup_margin 0.03      ;# below it a round repairs setup on the extracted wires
set eco_hold_margin 0.02
