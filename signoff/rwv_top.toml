include = "signoff/rwv_top.limits.toml"
design = "design.json"

[files]
synth = "build/rwv_top/results/1_synth.v"
odb = "build/rwv_top/results/6_final.odb"
gds = "build/rwv_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
