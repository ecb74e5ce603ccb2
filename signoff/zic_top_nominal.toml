# Top power at the nominal frame rate, over the same frame period as the
# zone's nominal configuration
include = "signoff/zic_top.common.toml"

# Count each zone at the power of the zone's own nominal-rate run
[vars]
zone_run = "build/signoff/zic_zone_nominal"

[[macro]]
name = "zic_zone"
lef = "build/zic_zone/views/zic_zone.lef"
gds = "build/zic_zone/views/zic_zone.gds"
lib = { slow = "build/zic_zone/views/zic_zone_slow.lib", typical = "build/zic_zone/views/zic_zone_typ.lib", fast = "build/zic_zone/views/zic_zone_fast.lib" }
report = "$zone_run/report.json"

[decks]
extra_rules = false

[power]
workload = "+test=nominal +frames=3"
from_ns = "nominal_from_ns"
to_ns = "nominal_to_ns"
