# The kit's whole DRC deck, extra rules included, on the same files as aoa_part.toml. Run
# once a release as: signoff run signoff/aoa_part_drc.toml --only drc --out DIR
include = ["signoff/aoa_part.limits.toml", "signoff/aoa_part.base.toml"]
name = "aoa_part_drc"

[decks]
extra_rules = true
