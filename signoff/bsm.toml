include = "signoff/bsm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/L2/bsm.v"
def = "build/flow/L2/final.def"
gds = "build/flow/L2/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
