# ECO ROUNDS
set eco_rounds 3
set eco_setup_margin 0.03      ;# below it a round repairs setup on the extracted wires
set eco_hold_margin 0.02
