# ECO ROUNDS
set eco_rounds 3
set eco_setup_margin 0.03      ;# below it a round repairs setup on the extracted wires
set eco_hold_margin 0.02
# The router's slew came out 2 ps under sign-off's at one pin (0.752 ns against the SDC's
# 0.75), so the rounds repair to a tighter limit than the SDC's.
set eco_max_slew 0.72
