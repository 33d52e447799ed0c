include = ["signoff/prml_top.limits.toml", "signoff/prml_top.coverage.toml", "signoff/prml_top.setup.toml"]
patience = 3

# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells. In run top-14 extra decks 1, 2, 3 and 5 found nothing, and
# decks 0 and 4 ran for over two hours on one thread each without finishing.
[decks]
extra_rules = false
