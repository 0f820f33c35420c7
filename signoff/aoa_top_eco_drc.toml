# The kit's whole DRC deck, extra rules included, on the files of aoa_top_eco.toml. Run
# once a release as: signoff run signoff/aoa_top_eco_drc.toml --only drc --out DIR
include = ["signoff/aoa_top.limits.toml", "signoff/aoa_top.base.toml", "signoff/aoa_top_eco.files.toml"]
name = "aoa_top_eco_drc"

[decks]
extra_rules = true
