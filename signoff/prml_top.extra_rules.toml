# The kit's extra DRC rules on the top, with the time-outs raised so that
# its slow decks can finish. The verdict of the top is prml_top.toml's.
include = ["signoff/prml_top.limits.toml", "signoff/prml_top.coverage.toml", "signoff/prml_top.setup.toml"]
name = "prml_top"
patience = 12

[decks]
extra_rules = true
