include = ["signoff/jd.limits.toml", "signoff/jd.sources.toml"]
name = "jd-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/jd_top.v"
odb = "build/$variant/route/final.odb"
gds = "build/$variant/final/jd_top.gds"

[[mode]]
name = "func"
sdc = ["flow/jd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
