# DRC of the top with the kit's extra rules, which the top's own
# configuration leaves out for time. Run on its own:
#   signoff run signoff/zic_top_drc.toml --only drc --out build/signoff/zic_top_drc
# The extra decks run flat, one thread each; patience multiplies the
# command's time-outs so that they can finish on a die of this size.
include = "signoff/zic_top.common.toml"
patience = 12

[[macro]]
name = "zic_zone"
lef = "build/zic_zone/views/zic_zone.lef"
gds = "build/zic_zone/views/zic_zone.gds"
lib = { slow = "build/zic_zone/views/zic_zone_slow.lib", typical = "build/zic_zone/views/zic_zone_typ.lib", fast = "build/zic_zone/views/zic_zone_fast.lib" }
report = "build/signoff/zic_zone/report.json"

[decks]
extra_rules = true
