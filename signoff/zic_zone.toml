include = "signoff/zic_zone.limits.toml"
design = "designs/zic_zone.json"

[files]
synth = "build/zic_zone/flow/results/ihp-sg13g2/zic_zone/base/1_2_yosys.v"
odb = "build/zic_zone/flow/results/ihp-sg13g2/zic_zone/base/6_final.odb"
gds = "build/zic_zone/flow/results/ihp-sg13g2/zic_zone/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zic_zone_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zic_zone_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/zic_zone_mbist.sdc"]
