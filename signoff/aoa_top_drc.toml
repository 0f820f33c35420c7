# The kit's whole DRC deck, extra rules included, on the same files as aoa_top.toml. Run
# once a release as: signoff run signoff/aoa_top_drc.toml --only drc --out DIR
# The partitions are black boxes only with their own drc and lvs report of the same GDS
# under $reports (build/signoff unless -D reports=DIR names another folder).
include = ["signoff/aoa_top.limits.toml", "signoff/aoa_top.base.toml", "signoff/aoa_top.files.toml"]
name = "aoa_top_drc"

[decks]
extra_rules = true
