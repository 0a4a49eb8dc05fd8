include = "signoff/rwv_group.limits.toml"
design = "designs/rwv_group.json"

[files]
synth = "build/rwv_group/results/1_synth.v"
odb = "build/rwv_group/results/6_final.odb"
gds = "build/rwv_group/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
