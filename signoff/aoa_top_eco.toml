include = ["signoff/aoa_top.limits.toml", "signoff/aoa_top.base.toml", "signoff/aoa_top_eco.files.toml"]

# As in aoa_top.toml, the kit's extra rules run once a release, in aoa_top_eco_drc.toml.
[decks]
extra_rules = false
