include = "signoff/zic_top.common.toml"

# The kit's extra DRC rules run flat on one thread. On this die two of their
# decks had not finished after 107 minutes (signoff-3), so the top runs the
# main rules only, as a release does for a block of over 10,000 cells.
[decks]
extra_rules = false
