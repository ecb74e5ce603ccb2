# DRC of the top with the kit's extra rules, which the top's own
# configuration leaves out for time. Run on its own:
#   signoff run signoff/zic_top_drc.toml --only drc --out build/signoff/zic_top_drc
# The extra decks run flat, one thread each; patience multiplies the
# command's time-outs so that they can finish on a die of this size.
include = "signoff/zic_top.common.toml"
patience = 12

[decks]
extra_rules = true
