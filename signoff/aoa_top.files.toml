# Release 1.1: the sources in rtl/ and the top's own layout.
design = "design.json"

[files]
synth = "$build/aoa_top/synth.v"
def = "$build/aoa_top/final.def"
gds = "$build/aoa_top/aoa_top.gds"
