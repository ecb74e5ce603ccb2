# Top power and IR drop under the MBIST workload
include = "signoff/zic_top.toml"

[power]
mode = "mbist"
workload = "test=mbist"
