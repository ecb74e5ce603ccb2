include = "signoff/zic_top.common.toml"

# Hardened partition, from the zone's routed views, counted at the zone's
# own sign-off run
[[macro]]
name = "zic_zone"
lef = "build/zic_zone/views/zic_zone.lef"
gds = "build/zic_zone/views/zic_zone.gds"
lib = { slow = "build/zic_zone/views/zic_zone_slow.lib", typical = "build/zic_zone/views/zic_zone_typ.lib", fast = "build/zic_zone/views/zic_zone_fast.lib" }
# The zone's own full-load run: without it the command takes the newest
# zone run under build/signoff, which counted each zone at its MBIST power
# when the zone's MBIST run had ended first (signoff-15)
report = "build/signoff/zic_zone/report.json"

# The kit's extra DRC rules run flat on one thread. On this die two of their
# decks had not finished after 107 minutes (signoff-3), so the top runs the
# main rules only, as a release does for a block of over 10,000 cells.
[decks]
extra_rules = false
