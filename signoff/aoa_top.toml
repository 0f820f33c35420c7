include = ["signoff/aoa_top.limits.toml", "signoff/aoa_top.base.toml", "signoff/aoa_top.files.toml"]

# The kit's extra rules run on one core and took over 20 minutes on the partition alone.
# They run once a release, in aoa_top_drc.toml.
[decks]
extra_rules = false
