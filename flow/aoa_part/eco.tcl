# ECO ROUNDS
# The rounds stop by themselves once one finds nothing to repair. At 29570d2 a wire routed
# round the snapshot RAM (2,735 um for 188 um) kept a slew miss of 0.86 ns through six
# rounds, since repair_design sized it on its global route: such loads are now buffered on
# the detour (flow/lib/detour.tcl).
set eco_rounds 6
set eco_setup_margin 0.03      ;# below it a round repairs setup on the extracted wires
set eco_hold_margin 0.02
# The router's slew came out 2 ps under sign-off's at one pin (0.7522 ns against the
# SDC's 0.75), so the rounds repair to a tighter limit than the SDC's, as at the top.
set eco_max_slew 0.72
