include = ["signoff/aoa_part.limits.toml", "signoff/aoa_part.base.toml"]

# The kit's extra rules run on one core and took over 20 minutes on the partition alone.
# They run once a release, in aoa_part_drc.toml.
[decks]
extra_rules = false
