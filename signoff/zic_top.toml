include = "signoff/zic_top.limits.toml"
design = "design.json"

[files]
synth = "build/zic_top/flow/results/ihp-sg13g2/zic_top/base/1_2_yosys.v"
odb = "build/zic_top/flow/results/ihp-sg13g2/zic_top/base/6_final.odb"
gds = "build/zic_top/flow/results/ihp-sg13g2/zic_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zic_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/zic_top_mbist.sdc"]
