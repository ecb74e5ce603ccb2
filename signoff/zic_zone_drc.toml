# DRC of the zone with the kit's extra rules. The zone's own configuration
# runs them too on a run without --release, but a release of over 10,000
# cells leaves them out; this one runs them alone:
#   signoff run signoff/zic_zone_drc.toml --only drc --out build/signoff/zic_zone_drc
# The extra decks run flat, one thread each; patience multiplies the
# command's time-outs so that they can finish on a block of this size.
include = "signoff/zic_zone.toml"
patience = 12

[decks]
extra_rules = true
