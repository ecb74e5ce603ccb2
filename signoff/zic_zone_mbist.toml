# Zone power and IR drop under the MBIST workload
include = "signoff/zic_zone.toml"

[power]
mode = "mbist"
workload = "test=mbist"
