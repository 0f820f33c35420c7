# Release 1.2: the patched sources and the metal-only ECO of the 1.1 top (eco/errors_clear).
design = "$build/eco/errors_clear/design.json"

[files]
synth = "$build/eco/errors_clear/aoa_top/synth.v"
def = "$build/eco/errors_clear/aoa_top/final.def"
gds = "$build/eco/errors_clear/aoa_top/aoa_top.gds"

# The start is the 1.1 top of the same build, which make holds to the committed 1.1
# fingerprint before the ECO runs.
[frozen]
start = "$build/aoa_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 rewires the ERRORS clear onto 1.1's spare cells in Metal1 to Metal5 and their vias, and keeps every cell, the clock tree and the top metals of 1.1"

# A metal-only change: no cell added, removed, moved or resized, and no net rerouted but
# the 16 that the edit touches (the run record lists them).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
