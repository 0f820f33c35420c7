# ECO ROUNDS
set eco_rounds 3
set eco_setup_margin 0.03      ;# below it a round repairs setup on the extracted wires
# Retuning the offset groups took the result RAM's inputs from +0.061 to +0.027 ns of hold
# at the fast corner over three rounds, so the rounds repair hold below 0.05 ns.
set eco_hold_margin 0.05
# The router's slew came out 2 ps under sign-off's at one pin (0.752 ns against the SDC's
# 0.75), so the rounds repair to a tighter limit than the SDC's.
set eco_max_slew 0.72
