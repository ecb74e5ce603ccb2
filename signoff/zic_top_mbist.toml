# Top power and IR drop under the MBIST workload
include = "signoff/zic_top.common.toml"

# Count each zone at the power of the zone's own MBIST run
[vars]
zone_run = "build/signoff/zic_zone_mbist"

[[macro]]
name = "zic_zone"
lef = "build/zic_zone/views/zic_zone.lef"
gds = "build/zic_zone/views/zic_zone.gds"
lib = { slow = "build/zic_zone/views/zic_zone_slow.lib", typical = "build/zic_zone/views/zic_zone_typ.lib", fast = "build/zic_zone/views/zic_zone_fast.lib" }
report = "$zone_run/report.json"

[decks]
extra_rules = false

[power]
mode = "mbist"
workload = "test=mbist"
